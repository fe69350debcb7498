diff -ruN a/tb/tjb_tb.sv b/tb/tjb_tb.sv
--- a/tb/tjb_tb.sv
+++ b/tb/tjb_tb.sv
@@ -59,6 +59,7 @@
   logic [71:0]  jet_mem [JET_LINES];
 
   string test = "";
+  string cases = "tests/cases";
   int    seed = 1;
   real   period_ns = 0.891;
   int    period_ps;
@@ -115,6 +116,7 @@
     int low_ps;
     int high_ps;
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = 32'h9E3779B9 ^ seed;
@@ -122,14 +124,14 @@
     for (int i = 0; i < TRACK_LINES; i++) track_mem[i] = '0;
     for (int i = 0; i < RING_LINES; i++) ring_mem[i] = '0;
     for (int i = 0; i < JET_LINES; i++) jet_mem[i] = '0;
-    $readmemh({"tests/cases/", test, "_track.hex"}, track_mem);
-    $readmemh({"tests/cases/", test, "_ring.hex"}, ring_mem);
-    $readmemh({"tests/cases/", test, "_jets.hex"}, jet_mem);
+    $readmemh({cases, "/", test, "_track.hex"}, track_mem);
+    $readmemh({cases, "/", test, "_ring.hex"}, ring_mem);
+    $readmemh({cases, "/", test, "_jets.hex"}, jet_mem);
     track_count = count_lines_track();
     ring_count = count_lines_ring();
     burst_count = count_bursts();
     if (test == "" || track_count == 0 || ring_count == 0 || burst_count < 0) begin
-      $display("BENCH FAIL case files of test '%s' missing or unreadable", test);
+      $display("BENCH FAIL case files of test '%s' in %s missing or unreadable", test, cases);
       $finish;
     end
     end_cycle = int'(track_mem[track_count - 1][95:64]);
@@ -233,18 +235,25 @@
   function automatic void check_jets();
     int start;
     int word;
+    logic [7:0]  kind;
     logic [63:0] expect_a;
     logic [63:0] expect_b;
     if (!started || cycle < JET_CHECK_FROM) return;
     start = burst < burst_count ? int'(jet_mem[17 * burst][31:0]) : -1;
     if (burst < burst_count && cycle >= start && cycle < start + 8) begin
       word = cycle - start;
+      kind = jet_mem[17 * burst + 1 + word][71:64];
       expect_a = jet_mem[17 * burst + 1 + word][63:0];
       expect_b = jet_mem[17 * burst + 9 + word][63:0];
       if (word == 0) begin
         alive = 2'b11;
         reported = 1'b0;
       end
+      if (kind == 8'h04) begin
+        check_cut(word, kind != jet_mem[17 * burst + word][71:64]);
+        if (word == 7) burst++;
+        return;
+      end
       if (!jet_valid || jet_first != (word == 0) || jet_last != (word == 7)) begin
         fail($sformatf("burst %0d (event from cycle %0d) word %0d: valid %b first %b last %b",
                        burst, int'(jet_mem[17 * burst][63:32]), word, jet_valid, jet_first, jet_last));
@@ -270,12 +279,21 @@
         end
         burst++;
       end
-    end else if (jet_valid || jet_first || jet_last) begin
+    end else if (jet_valid || jet_first || jet_last || jet_data != 64'd0) begin
       fail($sformatf("jet output outside a burst: valid %b first %b last %b data %016h",
                      jet_valid, jet_first, jet_last, jet_data));
     end
   endfunction
 
+  // A word that the core reset cut from its burst is not sent. In the first cycle of the cut
+  // jet_data may still hold that word, and from the next cycle it is zero.
+  function automatic void check_cut(input int word, input bit first_cut);
+    if (jet_valid || jet_first || jet_last || (!first_cut && jet_data != 64'd0)) begin
+      fail($sformatf("burst %0d (event from cycle %0d) word %0d not sent: valid %b first %b last %b data %016h",
+                     burst, int'(jet_mem[17 * burst][63:32]), word, jet_valid, jet_first, jet_last, jet_data));
+    end
+  endfunction
+
   // RING STREAM
   int          ring_index = 0;
   int          ring_busy = 0;
