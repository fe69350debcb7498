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
@@ -270,7 +272,7 @@
         end
         burst++;
       end
-    end else if (jet_valid || jet_first || jet_last) begin
+    end else if (jet_valid || jet_first || jet_last || jet_data != 64'd0) begin
       fail($sformatf("jet output outside a burst: valid %b first %b last %b data %016h",
                      jet_valid, jet_first, jet_last, jet_data));
     end
