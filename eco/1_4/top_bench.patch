diff -ruN a/tb/sqrd_top_tb.sv b/tb/sqrd_top_tb.sv
--- a/tb/sqrd_top_tb.sv	2026-12-25 07:04:49.408915121 +0000
+++ b/tb/sqrd_top_tb.sv	2026-12-25 07:04:49.476121193 +0000
@@ -79,7 +79,7 @@
   logic         sts_rsqrt_sat;
   logic         sts_norm_tie;
   logic         sts_busy;
-  logic [5:0]   scan_out;
+  logic [35:0]  scan_out;
 
   sqrd_top dut (
     .core_clk        (core_clk),
@@ -101,7 +101,7 @@
     .sts_norm_tie    (sts_norm_tie),
     .sts_busy        (sts_busy),
     .scan_en         (1'b0),
-    .scan_in         (6'd0),
+    .scan_in         (36'd0),
     .scan_out        (scan_out)
   );
 
diff -ruN a/tests/probe/fourstate_top_tb.sv b/tests/probe/fourstate_top_tb.sv
--- a/tests/probe/fourstate_top_tb.sv	2026-12-25 07:04:49.435955344 +0000
+++ b/tests/probe/fourstate_top_tb.sv	2026-12-25 07:04:49.484763491 +0000
@@ -33,8 +33,8 @@
   logic         sts_norm_tie;
   logic         sts_busy;
   logic         scan_en = 1'b0;
-  logic [5:0]   scan_in = '0;
-  logic [5:0]   scan_out;
+  logic [35:0]  scan_in = '0;
+  logic [35:0]  scan_out;
 
   sqrd_top dut (
     .core_clk        (core_clk),
diff -ruN a/tests/probe/scan_shift_top_tb.sv b/tests/probe/scan_shift_top_tb.sv
--- a/tests/probe/scan_shift_top_tb.sv	2026-12-25 07:04:49.463328050 +0000
+++ b/tests/probe/scan_shift_top_tb.sv	2026-12-25 07:04:52.303561795 +0000
@@ -3,7 +3,7 @@
 
 module scan_shift_top_tb;
 
-  localparam int  CHAINS      = 6;
+  localparam int  CHAINS      = 36;
   localparam real PERIOD      = 10.0;  // shift clock
   localparam real SETUP       = 0.5;   // sample this long before a rising edge
   localparam int  EXTRA       = 16;
@@ -51,6 +51,8 @@
   task automatic load_chains();
     string path;
     int    file;
+    int    extra_length;
+    int    extra_inverted;
     if (!$value$plusargs("chains=%s", path)) begin
       $fatal(1, "SCAN FAIL: no +chains=FILE given");
     end
@@ -63,6 +65,9 @@
         $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", path, c);
       end
     end
+    if ($fscanf(file, "%d %d", extra_length, extra_inverted) == 2) begin
+      $fatal(1, "SCAN FAIL: %s lists more than %0d chains", path, CHAINS);
+    end
     $fclose(file);
   endtask
 
