--- a/rtl/sqrd_ingress.sv
+++ b/rtl/sqrd_ingress.sv
@@ -93,8 +93,6 @@
     end
   end
 
-  assign holding = input_valid || beat_valid;
-
   // STORE WRITES
   logic [1:0]          column_index;
   logic [95:0]         column_data;
@@ -170,4 +168,20 @@
     end
   end
 
+  // HOLDING
+  // A tone is held from its beat 0 in the input register until its waiting register takes it:
+  // half_held covers a beat 0 whose columns are written while its beat 1 has not come, and the
+  // squares of the last column cover the cycle between the beat register and the waiting register.
+  logic half_held;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      half_held <= 1'b0;
+    end else if (beat_done) begin
+      half_held <= beat_first;
+    end
+  end
+
+  assign holding = input_valid || beat_valid || half_held || (square_valid && square_last);
+
 endmodule
