diff -ruN a/rtl/tjb.v b/rtl/tjb.v
--- a/rtl/tjb.v
+++ b/rtl/tjb.v
@@ -101,6 +101,8 @@
     wire [5:0]  tracks_w1;
     wire [5:0]  tracks_w3;
     wire [5:0]  event_tracks;
+    wire        event_damaged;
+    wire        damaged_w3;
     wire        tb_wr_en;
     wire [6:0]  tb_wr_addr;
     wire [63:0] tb_wr_data;
@@ -127,6 +129,7 @@
         .tb_wr_addr          (tb_wr_addr),
         .tb_wr_data          (tb_wr_data),
         .event_tracks        (event_tracks),
+        .event_damaged       (event_damaged),
         .err_missing_first   (err_missing_first),
         .err_missing_last    (err_missing_last),
         .err_extra_word      (err_extra_word),
@@ -140,6 +143,7 @@
         .in_valid     (in_valid),
         .in_first     (in_first),
         .event_tracks (event_tracks),
+        .event_damaged (event_damaged),
         .win_count    (win_count),
         .phased       (phased),
         .win_zero     (win_zero),
@@ -151,7 +155,8 @@
         .event_w2     (event_w2),
         .event_w3     (event_w3),
         .tracks_w1    (tracks_w1),
-        .tracks_w3    (tracks_w3)
+        .tracks_w3    (tracks_w3),
+        .damaged_w3   (damaged_w3)
     );
 
     wire parity_w1 = slot_w1[0];
@@ -387,6 +392,7 @@
         .rst        (rst_jet_sort),
         .win_count  (sched_count),
         .event_w3   (event_w3),
+        .damaged_w3 (damaged_w3),
         .jet_enable (jet_enable),
         .scan_en    (scan_en),
         .sort_enable   (sort_enable),
diff -ruN a/rtl/tjb_frame.v b/rtl/tjb_frame.v
--- a/rtl/tjb_frame.v
+++ b/rtl/tjb_frame.v
@@ -5,6 +5,7 @@
     input        in_valid,
     input        in_first,
     input  [5:0] event_tracks,
+    input        event_damaged,
     output [8:0] win_count,
     output       phased,
     output       win_zero,
@@ -16,7 +17,8 @@
     output       event_w2,
     output       event_w3,
     output [5:0] tracks_w1,
-    output [5:0] tracks_w3
+    output [5:0] tracks_w3,
+    output       damaged_w3
 );
 
     `include "tjb_timing.vh"
@@ -104,4 +106,23 @@
     assign tracks_w1 = tracks_w1_q;
     assign tracks_w3 = tracks_w3_q;
 
+    // DAMAGED FLAGS
+    reg damaged_w1_q;
+    reg damaged_w2_q;
+    reg damaged_w3_q;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            damaged_w1_q <= 1'b0;
+            damaged_w2_q <= 1'b0;
+            damaged_w3_q <= 1'b0;
+        end else if (win_zero) begin
+            damaged_w1_q <= event_damaged;
+            damaged_w2_q <= damaged_w1_q;
+            damaged_w3_q <= damaged_w2_q;
+        end
+    end
+
+    assign damaged_w3 = damaged_w3_q;
+
 endmodule
diff -ruN a/rtl/tjb_ingest.v b/rtl/tjb_ingest.v
--- a/rtl/tjb_ingest.v
+++ b/rtl/tjb_ingest.v
@@ -16,6 +16,7 @@
     output [6:0]  tb_wr_addr,
     output [63:0] tb_wr_data,
     output [5:0]  event_tracks,
+    output        event_damaged,
     output [7:0]  err_missing_first,
     output [7:0]  err_missing_last,
     output [7:0]  err_extra_word,
@@ -120,6 +121,24 @@
         end
     end
 
+    // DAMAGED-EVENT FLAG
+    // Like the word count, the flag still holds the event leaving W0 during window cycle 0,
+    // with the errors of its cycle 503. Words before phasing belong to no event.
+    wire error_word = no_last | extra_word | off_frame | (outside & phased);
+    reg  damaged;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            damaged <= 1'b0;
+        end else if (win_zero) begin
+            damaged <= no_first;
+        end else if (error_word) begin
+            damaged <= 1'b1;
+        end
+    end
+
+    assign event_damaged = damaged;
+
     assign err_missing_first   = count_missing_first;
     assign err_missing_last    = count_missing_last;
     assign err_extra_word      = count_extra_word;
diff -ruN a/rtl/tjb_jet_sort.v b/rtl/tjb_jet_sort.v
--- a/rtl/tjb_jet_sort.v
+++ b/rtl/tjb_jet_sort.v
@@ -5,6 +5,7 @@
     input         scan_en,
     input  [8:0]  win_count,
     input         event_w3,
+    input         damaged_w3,
     input         jet_enable,
     input         sort_enable,
     input         sort_clear,
@@ -88,7 +89,7 @@
     end
 
     always @(posedge clk) begin
-        data_q <= {12'd0, {52{send}} & list_words[52*out_slot +: 52]};
+        data_q <= {11'd0, send & damaged_w3, {52{send}} & list_words[52*out_slot +: 52]};
     end
 
     assign jet_valid = valid_q;
