--- a/rtl/sqrd_top.sv
+++ b/rtl/sqrd_top.sv
@@ -23,8 +23,8 @@
   output logic         sts_busy,
 
   input  logic         scan_en,
-  input  logic [5:0]   scan_in,
-  output logic [5:0]   scan_out
+  input  logic [35:0]  scan_in,
+  output logic [35:0]  scan_out
 );
 
   // RESETS
@@ -130,9 +130,6 @@
   logic [7:0]   engine_rsqrt_sat;
   logic [7:0]   engine_norm_tie;
   logic [7:0]   engine_busy;
-  logic [3:0]   engine_scan [9];
-
-  assign engine_scan[0] = scan_in[3:0];
 
   sqrd_engine u_engine0 (
     .core_clk       (core_clk),
@@ -148,8 +145,8 @@
     .sts_norm_tie   (engine_norm_tie[0]),
     .sts_busy       (engine_busy[0]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[0]),
-    .scan_out       (engine_scan[1])
+    .scan_in        (scan_in[3:0]),
+    .scan_out       (scan_out[3:0])
   );
 
   sqrd_engine u_engine1 (
@@ -166,8 +163,8 @@
     .sts_norm_tie   (engine_norm_tie[1]),
     .sts_busy       (engine_busy[1]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[1]),
-    .scan_out       (engine_scan[2])
+    .scan_in        (scan_in[7:4]),
+    .scan_out       (scan_out[7:4])
   );
 
   sqrd_engine u_engine2 (
@@ -184,8 +181,8 @@
     .sts_norm_tie   (engine_norm_tie[2]),
     .sts_busy       (engine_busy[2]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[2]),
-    .scan_out       (engine_scan[3])
+    .scan_in        (scan_in[11:8]),
+    .scan_out       (scan_out[11:8])
   );
 
   sqrd_engine u_engine3 (
@@ -202,8 +199,8 @@
     .sts_norm_tie   (engine_norm_tie[3]),
     .sts_busy       (engine_busy[3]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[3]),
-    .scan_out       (engine_scan[4])
+    .scan_in        (scan_in[15:12]),
+    .scan_out       (scan_out[15:12])
   );
 
   sqrd_engine u_engine4 (
@@ -220,8 +217,8 @@
     .sts_norm_tie   (engine_norm_tie[4]),
     .sts_busy       (engine_busy[4]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[4]),
-    .scan_out       (engine_scan[5])
+    .scan_in        (scan_in[19:16]),
+    .scan_out       (scan_out[19:16])
   );
 
   sqrd_engine u_engine5 (
@@ -238,8 +235,8 @@
     .sts_norm_tie   (engine_norm_tie[5]),
     .sts_busy       (engine_busy[5]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[5]),
-    .scan_out       (engine_scan[6])
+    .scan_in        (scan_in[23:20]),
+    .scan_out       (scan_out[23:20])
   );
 
   sqrd_engine u_engine6 (
@@ -256,8 +253,8 @@
     .sts_norm_tie   (engine_norm_tie[6]),
     .sts_busy       (engine_busy[6]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[6]),
-    .scan_out       (engine_scan[7])
+    .scan_in        (scan_in[27:24]),
+    .scan_out       (scan_out[27:24])
   );
 
   sqrd_engine u_engine7 (
@@ -274,8 +271,8 @@
     .sts_norm_tie   (engine_norm_tie[7]),
     .sts_busy       (engine_busy[7]),
     .scan_en        (scan_en),
-    .scan_in        (engine_scan[7]),
-    .scan_out       (engine_scan[8])
+    .scan_in        (scan_in[31:28]),
+    .scan_out       (scan_out[31:28])
   );
 
   // GATHER
@@ -322,8 +319,7 @@
   );
 
   // SCAN
-  // Chains 4 and 5 are stitched through the top's own flops after placement.
-  assign scan_out[3:0] = engine_scan[8];
-  assign scan_out[5:4] = 2'b00;
+  // Chains 32 to 35 are stitched through the top's own flops after placement.
+  assign scan_out[35:32] = 4'b0000;
 
 endmodule
