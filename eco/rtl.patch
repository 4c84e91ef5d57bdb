diff -ruN a/rtl/sqrd_column_norm.sv b/rtl/sqrd_column_norm.sv
--- a/rtl/sqrd_column_norm.sv
+++ b/rtl/sqrd_column_norm.sv
@@ -0,0 +1,77 @@
+// Squared norm of each updated working column, written to its running norm.
+module sqrd_column_norm
+  import sqrd_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 rst_n,
+
+  // update results as they are written to the register file
+  input  logic                 result_valid,
+  input  logic [1:0]           result_context,
+  input  logic [1:0]           result_column,
+  input  logic                 result_half,
+  input  entry_t               result_entry [LANES],
+
+  // running norm write
+  output logic                 norm_valid,
+  output logic [1:0]           norm_context,
+  output logic [1:0]           norm_column,
+  output logic [NORM_BITS-1:0] norm_value
+);
+
+  // CAPTURE
+  logic       held_valid;
+  logic       held_half;
+  logic [1:0] held_context;
+  logic [1:0] held_column;
+  entry_t     held_entry [LANES];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_valid <= 1'b0;
+    end else begin
+      held_valid <= result_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    held_half <= result_half;
+    held_context <= result_context;
+    held_column <= result_column;
+    held_entry <= result_entry;
+  end
+
+  // SQUARES
+  logic signed [27:0] square_re [LANES];
+  logic signed [27:0] square_im [LANES];
+  logic [29:0]        pair_sum;
+
+  always_comb begin
+    pair_sum = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      square_re[lane] = held_entry[lane].re * held_entry[lane].re;
+      square_im[lane] = held_entry[lane].im * held_entry[lane].im;
+      pair_sum = pair_sum + 30'(square_re[lane]) + 30'(square_im[lane]);
+    end
+  end
+
+  // SUM
+  // The first row pair waits in its register; the second pair completes the norm, which is
+  // written in the same cycle, so that the next selection can read it.
+  logic [29:0] first_pair;
+  logic [29:0] total;
+
+  always_ff @(posedge clk) begin
+    if (held_valid && !held_half) begin
+      first_pair <= pair_sum;
+    end
+  end
+
+  assign total = first_pair + pair_sum;
+
+  assign norm_valid = held_valid && held_half;
+  assign norm_context = held_context;
+  assign norm_column = held_column;
+  assign norm_value = (total >> NORM_BITS) != '0 ? '1 : NORM_BITS'(total);
+
+endmodule
diff -ruN a/rtl/sqrd_egress.sv b/rtl/sqrd_egress.sv
--- a/rtl/sqrd_egress.sv
+++ b/rtl/sqrd_egress.sv
@@ -145,7 +145,6 @@
   end
 
   // CURRENT RECORD
-  // Record 3 does not exist. Its reads take record 2, which keeps every read defined.
   logic signed [R_BITS-1:0] current_diagonal [COLUMNS];
   coefficient_t             current_upper [3][3];
   logic [1:0]               current_order [COLUMNS];
@@ -154,25 +153,13 @@
   logic [6:0]               current_slot;
   logic                     current_done;
 
-  always_comb begin
-    if (current[1]) begin
-      current_diagonal = diagonal[2];
-      current_upper = upper[2];
-      current_order = order[2];
-      current_others = others[2];
-      current_flags = flags[2];
-      current_slot = slot[2];
-      current_done = done[2];
-    end else begin
-      current_diagonal = diagonal[current[0]];
-      current_upper = upper[current[0]];
-      current_order = order[current[0]];
-      current_others = others[current[0]];
-      current_flags = flags[current[0]];
-      current_slot = slot[current[0]];
-      current_done = done[current[0]];
-    end
-  end
+  assign current_diagonal = diagonal[current];
+  assign current_upper = upper[current];
+  assign current_order = order[current];
+  assign current_others = others[current];
+  assign current_flags = flags[current];
+  assign current_slot = slot[current];
+  assign current_done = done[current];
 
   // OUTPUT REGISTER AND QUEUE
   // out_valid and out_data are flops. Two queue entries behind them make room for a whole tone,
@@ -256,7 +243,7 @@
       end
       if (release_record) begin
         beat_two <= 1'b0;
-        current <= current == 2'd2 ? 2'd0 : current + 2'd1;
+        current <= current + 2'd1;
       end
     end
   end
diff -ruN a/rtl/sqrd_engine.sv b/rtl/sqrd_engine.sv
--- a/rtl/sqrd_engine.sv
+++ b/rtl/sqrd_engine.sv
@@ -1,4 +1,4 @@
-// Sorted QR decomposition partition: two interleaved tones on two complex lanes.
+// Sorted QR decomposition partition: three interleaved tones on two complex lanes.
 module sqrd_engine
   import sqrd_pkg::*;
 (
@@ -44,7 +44,7 @@
   logic                 pending_valid [2];
   logic [NORM_BITS-1:0] pending_norm [2][COLUMNS];
   logic                 start_valid;
-  logic                 start_context;
+  logic [1:0]           start_context;
   logic                 start_bank;
   logic [1:0]           start_record;
   logic [6:0]           start_slot;
@@ -73,32 +73,32 @@
   logic [RECORDS-1:0] record_busy;
   logic               tag_valid;
   lane_op_e           lane_op;
-  logic               lane_context;
+  logic [1:0]         lane_context;
   logic [1:0]         lane_step;
   logic [1:0]         lane_slot;
   logic               lane_half;
   logic [1:0]         lane_record;
   logic               select_valid;
-  logic               select_context;
+  logic [1:0]         select_context;
   logic [1:0]         select_step;
   logic [1:0]         select_record;
   logic               port_valid;
   logic               port_write;
   logic               port_bank;
   logic [7:0]         port_address;
-  logic               port_context;
+  logic [1:0]         port_context;
   logic [1:0]         port_word;
   logic [3:0]         port_tag;
   logic               done_valid;
   logic [1:0]         done_record;
   logic               norm_valid;
-  logic               norm_context;
+  logic [1:0]         norm_context;
   logic               result_valid;
-  logic               result_context;
+  logic [1:0]         result_context;
   logic [WORD_BITS-1:0] read_data [2];
   logic               load_arrives;
   logic               load_bank;
-  logic               load_context;
+  logic [1:0]         load_context;
   logic [1:0]         load_column;
 
   assign tag_valid = load_arrives && load_column == 2'd0;
@@ -141,20 +141,17 @@
   );
 
   // SELECTOR
-  logic [NORM_BITS-1:0] running_norm [2][COLUMNS];
   logic [1:0]           result_step;
   logic [1:0]           result_record;
   logic [1:0]           result_pivot;
   logic [NORM_BITS-1:0] result_norm;
   logic                 result_tie;
   logic [1:0]           result_others [3];
-  logic [1:0]           order [2][COLUMNS];
-  logic [1:0]           others [2][3][3];
-  logic [NORM_BITS-1:0] pivot_norm [2];
+  logic [1:0]           order [CONTEXTS][COLUMNS];
+  logic [1:0]           others [CONTEXTS][3][3];
+  logic [NORM_BITS-1:0] pivot_norm [CONTEXTS];
   logic [1:0]           norm_column;
   logic [NORM_BITS-1:0] norm_value;
-  logic                 norm_clamped;
-  logic [1:0]           norm_record;
 
   sqrd_select u_select (
     .clk             (core_clk),
@@ -170,7 +167,6 @@
     .request_context (select_context),
     .request_step    (select_step),
     .request_record  (select_record),
-    .running_norm    (running_norm),
     .result_valid    (result_valid),
     .result_context  (result_context),
     .result_step     (result_step),
@@ -189,14 +185,18 @@
   logic [MANTISSA_BITS-1:0] rsqrt_mantissa;
   logic [EXPONENT_BITS-1:0] rsqrt_exponent;
   logic                     rsqrt_saturated;
-  logic [4:0]               rsqrt_tag;
-  logic                     rsqrt_context;
+  logic [5:0]               rsqrt_tag;
+  logic [1:0]               rsqrt_context;
   logic [1:0]               rsqrt_step;
   logic [1:0]               rsqrt_record;
-  logic [MANTISSA_BITS-1:0] mantissa [2];
-  logic [EXPONENT_BITS-1:0] exponent [2];
-
-  sqrd_rsqrt u_rsqrt (
+  logic [MANTISSA_BITS-1:0] mantissa [CONTEXTS];
+  logic [EXPONENT_BITS-1:0] exponent [CONTEXTS];
+  logic [MANTISSA_BITS-1:0] mantissa_now [CONTEXTS];
+  logic [EXPONENT_BITS-1:0] exponent_now [CONTEXTS];
+
+  sqrd_rsqrt #(
+    .TAG_WIDTH (6)
+  ) u_rsqrt (
     .clk           (core_clk),
     .rst_n         (reset_n),
     .in_valid      (result_valid),
@@ -209,59 +209,67 @@
     .out_tag       (rsqrt_tag)
   );
 
-  assign rsqrt_context = rsqrt_tag[0];
-  assign rsqrt_step = rsqrt_tag[2:1];
-  assign rsqrt_record = rsqrt_tag[4:3];
-
-  always_ff @(posedge core_clk) begin
-    if (rsqrt_valid) begin
-      mantissa[rsqrt_context] <= rsqrt_mantissa;
-      exponent[rsqrt_context] <= rsqrt_exponent;
+  assign rsqrt_context = rsqrt_tag[1:0];
+  assign rsqrt_step = rsqrt_tag[3:2];
+  assign rsqrt_record = rsqrt_tag[5:4];
+
+  // A reciprocal is forwarded to the lanes and the scaling in the cycle it arrives, because the
+  // normalization of steps 1 and 2 issues then.
+  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_reciprocal
+    logic arriving;
+
+    assign arriving = rsqrt_valid && rsqrt_context == context_index;
+    assign mantissa_now[context_index] = arriving ? rsqrt_mantissa : mantissa[context_index];
+    assign exponent_now[context_index] = arriving ? rsqrt_exponent : exponent[context_index];
+
+    always_ff @(posedge core_clk) begin
+      if (arriving) begin
+        mantissa[context_index] <= rsqrt_mantissa;
+        exponent[context_index] <= rsqrt_exponent;
+      end
     end
   end
 
   // LANE OPERANDS
   entry_t       pivot_entry [LANES];
   entry_t       column_entry [LANES];
-  coefficient_t coefficient [2][3];
+  coefficient_t coefficient [CONTEXTS][3];
   logic [1:0]   lane_pivot;
   logic [1:0]   lane_column;
   logic [1:0]   lane_others [3];
   coefficient_t lane_coefficient;
-  logic         lane_last_read;
-  logic         lane_last_write;
+  logic [1:0]   lane_index;
   logic [1:0]   lane_target;
   logic [10:0]  lane_tag;
 
-  assign lane_pivot = order[lane_context][lane_step];
+  assign lane_index = context_of(lane_context);
+  assign lane_pivot = order[lane_index][lane_step];
 
   // Step and slot 3 read entry 0 of the three-entry lists, so every read is defined.
   always_comb begin
     case (lane_step)
-      2'd1:    lane_others = others[lane_context][1];
-      2'd2:    lane_others = others[lane_context][2];
-      default: lane_others = others[lane_context][0];
+      2'd1:    lane_others = others[lane_index][1];
+      2'd2:    lane_others = others[lane_index][2];
+      default: lane_others = others[lane_index][0];
     endcase
     case (lane_slot)
       2'd1: begin
         lane_column = lane_others[1];
-        lane_coefficient = coefficient[lane_context][1];
+        lane_coefficient = coefficient[lane_index][1];
       end
       2'd2: begin
         lane_column = lane_others[2];
-        lane_coefficient = coefficient[lane_context][2];
+        lane_coefficient = coefficient[lane_index][2];
       end
       default: begin
         lane_column = lane_others[0];
-        lane_coefficient = coefficient[lane_context][0];
+        lane_coefficient = coefficient[lane_index][0];
       end
     endcase
   end
 
-  assign lane_last_read = lane_op == OP_NORMALIZE && lane_step == 2'd3;
-  assign lane_last_write = lane_last_read || (lane_op == OP_UPDATE && lane_step == 2'd2);
   assign lane_target = lane_op == OP_NORMALIZE ? lane_pivot : lane_column;
-  assign lane_tag = {lane_record, lane_last_write, lane_target, lane_half, lane_slot, lane_step, lane_context};
+  assign lane_tag = {lane_record, lane_target, lane_half, lane_slot, lane_step, lane_context};
 
   // LANES
   lane_op_e           result_op [LANES];
@@ -280,8 +288,8 @@
       .in_pivot       (pivot_entry[lane]),
       .in_column      (column_entry[lane]),
       .in_coefficient (lane_coefficient),
-      .in_mantissa    (mantissa[lane_context]),
-      .in_exponent    (exponent[lane_context]),
+      .in_mantissa    (mantissa_now[lane_index]),
+      .in_exponent    (exponent_now[lane_index]),
       .in_tag         (lane_tag),
       .out_op         (result_op[lane]),
       .out_tag        (result_tag[lane]),
@@ -319,21 +327,18 @@
     .load_column   (load_column),
     .load_data     (read_data[load_bank][COLUMN_BITS-1:0]),
     .write_valid   (result_write),
-    .write_last    (result_tag[0][8]),
-    .write_context (result_tag[0][0]),
-    .write_column  (result_tag[0][7:6]),
-    .write_half    (result_tag[0][5]),
+    .write_context (result_tag[0][1:0]),
+    .write_column  (result_tag[0][8:7]),
+    .write_half    (result_tag[0][6]),
     .write_entry   (result_entry),
-    .read_last     (lane_last_read),
     .read_context  (lane_context),
     .read_pivot    (lane_pivot),
     .read_column   (lane_column),
     .read_half     (lane_half),
     .pivot_entry   (pivot_entry),
     .column_entry  (column_entry),
-    .store_last    (port_word == 2'd3),
     .store_context (port_context),
-    .store_column  (order[port_context][port_word]),
+    .store_column  (order[context_of(port_context)][port_word]),
     .store_data    (write_back_data)
   );
 
@@ -349,36 +354,43 @@
     .clk               (core_clk),
     .rst_n             (reset_n),
     .product_valid     (result_op[0] == OP_INNER),
-    .product_last_half (result_tag[0][5]),
+    .product_last_half (result_tag[0][6]),
     .product_re        (product_re),
     .product_im        (product_im),
-    .product_context   (result_tag[0][0]),
-    .product_step      (result_tag[0][2:1]),
-    .product_slot      (result_tag[0][4:3]),
-    .product_column    (result_tag[0][7:6]),
+    .product_context   (result_tag[0][1:0]),
+    .product_step      (result_tag[0][3:2]),
+    .product_slot      (result_tag[0][5:4]),
     .product_record    (result_tag[0][10:9]),
     .diagonal_valid    (rsqrt_valid),
-    .diagonal_norm     (pivot_norm[rsqrt_context]),
+    .diagonal_norm     (pivot_norm[context_of(rsqrt_context)]),
     .diagonal_mantissa (rsqrt_mantissa),
     .diagonal_exponent (rsqrt_exponent),
     .diagonal_step     (rsqrt_step),
     .diagonal_record   (rsqrt_record),
-    .mantissa          (mantissa),
-    .exponent          (exponent),
-    .running_norm      (running_norm),
+    .mantissa          (mantissa_now),
+    .exponent          (exponent_now),
     .coefficient       (coefficient),
     .r_valid           (r_valid),
     .r_diagonal        (r_diagonal),
     .r_record          (r_record),
     .r_step            (r_step),
     .r_slot            (r_slot),
-    .r_value           (r_value),
-    .norm_valid        (norm_valid),
-    .norm_context      (norm_context),
-    .norm_column       (norm_column),
-    .norm_value        (norm_value),
-    .norm_clamped      (norm_clamped),
-    .norm_record       (norm_record)
+    .r_value           (r_value)
+  );
+
+  // COLUMN NORMS
+  sqrd_column_norm u_column_norm (
+    .clk            (core_clk),
+    .rst_n          (reset_n),
+    .result_valid   (result_op[0] == OP_UPDATE),
+    .result_context (result_tag[0][1:0]),
+    .result_column  (result_tag[0][8:7]),
+    .result_half    (result_tag[0][6]),
+    .result_entry   (result_entry),
+    .norm_valid     (norm_valid),
+    .norm_context   (norm_context),
+    .norm_column    (norm_column),
+    .norm_value     (norm_value)
   );
 
   // COLUMN STORE
@@ -433,8 +445,8 @@
     .r_step          (r_step),
     .r_slot          (r_slot),
     .r_value         (r_value),
-    .clamp_valid     (norm_valid && norm_clamped),
-    .clamp_record    (norm_record),
+    .clamp_valid     (1'b0),
+    .clamp_record    (2'd0),
     .store_request   (egress_request),
     .store_bank      (egress_bank),
     .store_address   (egress_address),
@@ -446,14 +458,15 @@
   );
 
   // STATUS
+  // Norms come from the working columns and cannot fall below zero, so no clamp is reported.
+  assign sts_norm_clamp = 1'b0;
+
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      sts_norm_clamp <= 1'b0;
       sts_rsqrt_sat <= 1'b0;
       sts_norm_tie <= 1'b0;
       sts_busy <= 1'b0;
     end else begin
-      sts_norm_clamp <= norm_valid && norm_clamped;
       sts_rsqrt_sat <= rsqrt_valid && rsqrt_saturated;
       sts_norm_tie <= result_valid && result_tie;
       sts_busy <= ingress_holding || pending_valid[0] || pending_valid[1] || record_busy != '0 || out_valid;
diff -ruN a/rtl/sqrd_norm_update.sv b/rtl/sqrd_norm_update.sv
--- a/rtl/sqrd_norm_update.sv
+++ b/rtl/sqrd_norm_update.sv
@@ -1,4 +1,4 @@
-// Scales inner products and pivot norms by the reciprocal and downdates the running norms.
+// Scales inner products and pivot norms by the reciprocal.
 module sqrd_norm_update
   import sqrd_pkg::*;
 (
@@ -10,10 +10,9 @@
   input  logic                     product_last_half,
   input  logic signed [32:0]       product_re [LANES],
   input  logic signed [32:0]       product_im [LANES],
-  input  logic                     product_context,
+  input  logic [1:0]               product_context,
   input  logic [1:0]               product_step,
   input  logic [1:0]               product_slot,
-  input  logic [1:0]               product_column,
   input  logic [1:0]               product_record,
 
   // pivot norm with its fresh reciprocal
@@ -25,11 +24,10 @@
   input  logic [1:0]               diagonal_record,
 
   // reciprocal of the current pivot of each context
-  input  logic [MANTISSA_BITS-1:0] mantissa [2],
-  input  logic [EXPONENT_BITS-1:0] exponent [2],
-  input  logic [NORM_BITS-1:0]     running_norm [2][COLUMNS],
+  input  logic [MANTISSA_BITS-1:0] mantissa [CONTEXTS],
+  input  logic [EXPONENT_BITS-1:0] exponent [CONTEXTS],
 
-  output coefficient_t             coefficient [2][3],
+  output coefficient_t             coefficient [CONTEXTS][3],
 
   // R entries
   output logic                     r_valid,
@@ -37,15 +35,7 @@
   output logic [1:0]               r_record,
   output logic [1:0]               r_step,
   output logic [1:0]               r_slot,
-  output coefficient_t             r_value,
-
-  // running norm write
-  output logic                     norm_valid,
-  output logic                     norm_context,
-  output logic [1:0]               norm_column,
-  output logic [NORM_BITS-1:0]     norm_value,
-  output logic                     norm_clamped,
-  output logic [1:0]               norm_record
+  output coefficient_t             r_value
 );
 
   // ACCUMULATE
@@ -59,10 +49,9 @@
   logic signed [PRODUCT_BITS-1:0] inner_im;
   logic                     inner_ready;
   logic                     inner_valid;
-  logic                     inner_context;
+  logic [1:0]               inner_context;
   logic [1:0]               inner_step;
   logic [1:0]               inner_slot;
-  logic [1:0]               inner_column;
   logic [1:0]               inner_record;
 
   function automatic logic signed [PRODUCT_BITS-1:0] saturate_product(input logic signed [34:0] value);
@@ -91,7 +80,6 @@
       inner_context <= product_context;
       inner_step <= product_step;
       inner_slot <= product_slot;
-      inner_column <= product_column;
       inner_record <= product_record;
     end
   end
@@ -123,8 +111,8 @@
     end else begin
       value_re = inner_re;
       value_im = inner_im;
-      value_mantissa = mantissa[inner_context];
-      value_exponent = exponent[inner_context];
+      value_mantissa = mantissa[context_of(inner_context)];
+      value_exponent = exponent[context_of(inner_context)];
     end
   end
 
@@ -138,10 +126,9 @@
   logic signed [35:0]       low_im_s2;
   logic [EXPONENT_BITS-1:0] exponent_s2;
   logic signed [44:0]       round_s2;
-  logic                     context_s2;
+  logic [1:0]               context_s2;
   logic [1:0]               step_s2;
   logic [1:0]               slot_s2;
-  logic [1:0]               column_s2;
   logic [1:0]               record_s2;
 
   always_ff @(posedge clk) begin
@@ -163,7 +150,6 @@
     context_s2 <= inner_context;
     step_s2 <= diagonal_valid ? diagonal_step : inner_step;
     slot_s2 <= inner_slot;
-    column_s2 <= inner_column;
     record_s2 <= diagonal_valid ? diagonal_record : inner_record;
   end
 
@@ -173,10 +159,9 @@
   logic signed [44:0]       scaled_re_s3;
   logic signed [44:0]       scaled_im_s3;
   logic [4:0]               shift_s3;
-  logic                     context_s3;
+  logic [1:0]               context_s3;
   logic [1:0]               step_s3;
   logic [1:0]               slot_s3;
-  logic [1:0]               column_s3;
   logic [1:0]               record_s3;
 
   always_ff @(posedge clk) begin
@@ -199,7 +184,6 @@
     context_s3 <= context_s2;
     step_s3 <= step_s2;
     slot_s3 <= slot_s2;
-    column_s3 <= column_s2;
     record_s3 <= record_s2;
   end
 
@@ -223,9 +207,9 @@
   assign r_s3.im = to_r(scaled_im_s3, shift_s3);
 
   always_ff @(posedge clk) begin
-    for (int context_index = 0; context_index < 2; context_index++) begin
+    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
       for (int slot = 0; slot < 3; slot++) begin
-        if (valid_s3 && !diagonal_s3 && context_s3 == context_index[0] && slot_s3 == slot[1:0]) begin
+        if (valid_s3 && !diagonal_s3 && context_s3 == context_index[1:0] && slot_s3 == slot[1:0]) begin
           coefficient[context_index][slot] <= r_s3;
         end
       end
@@ -239,69 +223,4 @@
   assign r_slot = slot_s3;
   assign r_value = r_s3;
 
-  // NORM DOWNDATE, SQUARES
-  logic                     valid_s4;
-  logic                     context_s4;
-  logic [1:0]               column_s4;
-  logic [1:0]               record_s4;
-  coefficient_t             r_s4;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      valid_s4 <= 1'b0;
-    end else begin
-      valid_s4 <= valid_s3 && !diagonal_s3;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    r_s4 <= r_s3;
-    context_s4 <= context_s3;
-    column_s4 <= column_s3;
-    record_s4 <= record_s3;
-  end
-
-  logic                     valid_s5;
-  logic                     context_s5;
-  logic [1:0]               column_s5;
-  logic [1:0]               record_s5;
-  logic [31:0]              square_re_s5;
-  logic [31:0]              square_im_s5;
-  logic [NORM_BITS-1:0]     norm_s5;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      valid_s5 <= 1'b0;
-    end else begin
-      valid_s5 <= valid_s4;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    square_re_s5 <= 32'(r_s4.re * r_s4.re);
-    square_im_s5 <= 32'(r_s4.im * r_s4.im);
-    norm_s5 <= running_norm[context_s4][column_s4];
-    context_s5 <= context_s4;
-    column_s5 <= column_s4;
-    record_s5 <= record_s4;
-  end
-
-  // NORM DOWNDATE, CLAMP
-  logic signed [34:0] remainder;
-
-  assign remainder = $signed({5'd0, norm_s5, 4'd7}) - $signed({3'd0, square_re_s5}) - $signed({3'd0, square_im_s5});
-
-  always_comb begin
-    norm_valid = valid_s5;
-    norm_context = context_s5;
-    norm_column = column_s5;
-    norm_record = record_s5;
-    norm_clamped = remainder < 0;
-    if (remainder < 0) begin
-      norm_value = '0;
-    end else begin
-      norm_value = NORM_BITS'(remainder >>> 4);
-    end
-  end
-
 endmodule
diff -ruN a/rtl/sqrd_pkg.sv b/rtl/sqrd_pkg.sv
--- a/rtl/sqrd_pkg.sv
+++ b/rtl/sqrd_pkg.sv
@@ -5,7 +5,8 @@
   localparam int LANES = 2;
   localparam int COLUMNS = 4;
   localparam int ROWS = 4;
-  localparam int RECORDS = 3;
+  localparam int RECORDS = 4;
+  localparam int CONTEXTS = 3;       // tones in flight
 
   // NUMBER FORMATS
   localparam int IN_BITS = 12;       // estimate entry
@@ -22,6 +23,11 @@
   localparam int TAG_BITS = 16;
   localparam int WORD_BITS = COLUMN_BITS + TAG_BITS;
 
+  // A context code of 3 reads as context 0, so every read by a context code is defined.
+  function automatic logic [1:0] context_of(input logic [1:0] code);
+    return code == 2'd3 ? 2'd0 : code;
+  endfunction
+
   // LANE OPERATIONS
   typedef enum logic [1:0] {
     OP_IDLE      = 2'd0,
diff -ruN a/rtl/sqrd_regfile.sv b/rtl/sqrd_regfile.sv
--- a/rtl/sqrd_regfile.sv
+++ b/rtl/sqrd_regfile.sv
@@ -1,4 +1,4 @@
-// Working columns of the two tones in flight and the last-column register.
+// Working columns of the three tones in flight.
 module sqrd_regfile
   import sqrd_pkg::*;
 (
@@ -7,21 +7,19 @@
 
   // column load from the store
   input  logic                   load_valid,
-  input  logic                   load_context,
+  input  logic [1:0]             load_context,
   input  logic [1:0]             load_column,
   input  logic [COLUMN_BITS-1:0] load_data,
 
   // lane results, rows 2*half and 2*half+1
   input  logic                   write_valid,
-  input  logic                   write_last,
-  input  logic                   write_context,
+  input  logic [1:0]             write_context,
   input  logic [1:0]             write_column,
   input  logic                   write_half,
   input  entry_t                 write_entry [LANES],
 
   // lane operands
-  input  logic                   read_last,
-  input  logic                   read_context,
+  input  logic [1:0]             read_context,
   input  logic [1:0]             read_pivot,
   input  logic [1:0]             read_column,
   input  logic                   read_half,
@@ -29,17 +27,15 @@
   output entry_t                 column_entry [LANES],
 
   // write-back of a finished q column
-  input  logic                   store_last,
-  input  logic                   store_context,
+  input  logic [1:0]             store_context,
   input  logic [1:0]             store_column,
   output logic [COLUMN_BITS-1:0] store_data
 );
 
-  entry_t working [2][COLUMNS][ROWS];
-  entry_t last [ROWS];
+  entry_t working [CONTEXTS][COLUMNS][ROWS];
 
   // REGISTER FILE
-  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
+  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
     for (genvar column = 0; column < COLUMNS; column++) begin : g_column
       for (genvar half = 0; half < 2; half++) begin : g_half
         logic   loading;
@@ -48,7 +44,7 @@
         entry_t stored [LANES];
 
         assign loading = load_valid && load_context == context_index && load_column == column;
-        assign writing = write_valid && !write_last && write_context == context_index
+        assign writing = write_valid && write_context == context_index
                          && write_column == column && write_half == half;
 
         sqrd_clock_gate u_gate (
@@ -75,56 +71,32 @@
     end
   end
 
-  // LAST COLUMN
-  for (genvar half = 0; half < 2; half++) begin : g_last
-    logic   gated_clk;
-    entry_t stored [LANES];
-
-    sqrd_clock_gate u_gate (
-      .clk       (clk),
-      .enable    (write_valid && write_last && write_half == half),
-      .scan_en   (scan_en),
-      .gated_clk (gated_clk)
-    );
-
-    always_ff @(posedge gated_clk) begin
-      for (int lane = 0; lane < LANES; lane++) begin
-        stored[lane] <= write_entry[lane];
-      end
-    end
-
-    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-      assign last[2*half+lane] = stored[lane];
-    end
-  end
-
   // OPERANDS
   // Rows are picked by constant indexes, so the reads stay defined for the equivalence check.
+  logic [1:0] read_index;
+
+  assign read_index = context_of(read_context);
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      if (read_last) begin
-        pivot_entry[lane] = read_half ? last[2+lane] : last[lane];
-      end else if (read_half) begin
-        pivot_entry[lane] = working[read_context][read_pivot][2+lane];
-      end else begin
-        pivot_entry[lane] = working[read_context][read_pivot][lane];
-      end
       if (read_half) begin
-        column_entry[lane] = working[read_context][read_column][2+lane];
+        pivot_entry[lane] = working[read_index][read_pivot][2+lane];
+        column_entry[lane] = working[read_index][read_column][2+lane];
       end else begin
-        column_entry[lane] = working[read_context][read_column][lane];
+        pivot_entry[lane] = working[read_index][read_pivot][lane];
+        column_entry[lane] = working[read_index][read_column][lane];
       end
     end
   end
 
   // WRITE-BACK
+  logic [1:0] store_index;
+
+  assign store_index = context_of(store_context);
+
   always_comb begin
     for (int row = 0; row < ROWS; row++) begin
-      if (store_last) begin
-        store_data[2*ENTRY_BITS*row +: 2*ENTRY_BITS] = last[row];
-      end else begin
-        store_data[2*ENTRY_BITS*row +: 2*ENTRY_BITS] = working[store_context][store_column][row];
-      end
+      store_data[2*ENTRY_BITS*row +: 2*ENTRY_BITS] = working[store_index][store_column][row];
     end
   end
 
diff -ruN a/rtl/sqrd_scheduler.sv b/rtl/sqrd_scheduler.sv
--- a/rtl/sqrd_scheduler.sv
+++ b/rtl/sqrd_scheduler.sv
@@ -1,4 +1,4 @@
-// Static two-tone schedule: a new tone every 32 cycles, lanes busy in every cycle.
+// Static three-tone schedule: a new tone every 32 cycles, lanes busy in every cycle.
 module sqrd_scheduler
   import sqrd_pkg::*;
 (
@@ -9,7 +9,7 @@
   input  logic               pending_valid [2],
   input  logic [RECORDS-1:0] record_busy,
   output logic               start_valid,
-  output logic               start_context,
+  output logic [1:0]         start_context,
   output logic               start_bank,
   output logic [1:0]         start_record,
   output logic [6:0]         start_slot,
@@ -20,7 +20,7 @@
 
   // lane issue
   output lane_op_e           lane_op,
-  output logic               lane_context,
+  output logic [1:0]         lane_context,
   output logic [1:0]         lane_step,
   output logic [1:0]         lane_slot,
   output logic               lane_half,
@@ -28,7 +28,7 @@
 
   // selector issue
   output logic               select_valid,
-  output logic               select_context,
+  output logic [1:0]         select_context,
   output logic [1:0]         select_step,
   output logic [1:0]         select_record,
 
@@ -37,7 +37,7 @@
   output logic               port_write,
   output logic               port_bank,
   output logic [7:0]         port_address,
-  output logic               port_context,
+  output logic [1:0]         port_context,
   output logic [1:0]         port_word,
   output logic [3:0]         port_tag,
 
@@ -47,32 +47,32 @@
 
   // recursion check
   input  logic               norm_update_valid,
-  input  logic               norm_update_context,
+  input  logic [1:0]         norm_update_context,
   input  logic               select_done_valid,
-  input  logic               select_done_context
+  input  logic [1:0]         select_done_context
 );
 
   // TONE HISTORY (age 0, 1 and 2 periods)
   logic       tone_valid [3];
-  logic       tone_context [3];
+  logic [1:0] tone_context [3];
   logic [6:0] tone_slot [3];
   logic [1:0] tone_record [3];
   logic [3:0] tone_tag [3];
 
   logic [4:0] phase;
-  logic       context_toggle;
+  logic [1:0] context_count;
+  logic [1:0] context_next;
   logic [6:0] next_slot;
   logic [1:0] next_record;
   logic       admit;
-  logic [3:0] record_taken;    // record 3 does not exist and reads as taken
 
-  assign record_taken = {1'b1, record_busy};
-  assign admit = pending_valid[next_slot[0]] && !record_taken[next_record];
+  assign context_next = context_count == 2'd2 ? 2'd0 : context_count + 2'd1;
+  assign admit = pending_valid[next_slot[0]] && !record_busy[next_record];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase <= '0;
-      context_toggle <= 1'b0;
+      context_count <= '0;
       next_slot <= '0;
       next_record <= '0;
       for (int age = 0; age < 3; age++) begin
@@ -81,13 +81,13 @@
     end else begin
       phase <= phase + 5'd1;
       if (phase == 5'd31) begin
-        context_toggle <= !context_toggle;
+        context_count <= context_next;
         tone_valid[0] <= admit;
         tone_valid[1] <= tone_valid[0];
         tone_valid[2] <= tone_valid[1];
         if (admit) begin
           next_slot <= next_slot + 7'd1;
-          next_record <= next_record == 2'd2 ? 2'd0 : next_record + 2'd1;
+          next_record <= next_record + 2'd1;
         end
       end
     end
@@ -95,7 +95,7 @@
 
   always_ff @(posedge clk) begin
     if (phase == 5'd31) begin
-      tone_context[0] <= !context_toggle;
+      tone_context[0] <= context_next;
       tone_slot[0] <= next_slot;
       tone_record[0] <= next_record;
       for (int age = 1; age < 3; age++) begin
@@ -113,7 +113,7 @@
   // Age 3 reads as an idle tone, so a table read is defined for every age code.
   typedef struct packed {
     logic       valid;
-    logic       context_index;
+    logic [1:0] context_index;
     logic [6:0] slot;
     logic [1:0] record;
     logic [3:0] tag;
@@ -167,34 +167,34 @@
   always_comb begin
     case (phase)
       5'd0:  lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd1, slot: 2'd1, half: 1'b1};
-      5'd1:  lane_entry = '{age: 2'd2, op: OP_NORMALIZE, step: 2'd3, slot: 2'd0, half: 1'b0};
-      5'd2:  lane_entry = '{age: 2'd2, op: OP_NORMALIZE, step: 2'd3, slot: 2'd0, half: 1'b1};
-      5'd3:  lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd1, slot: 2'd0, half: 1'b0};
-      5'd4:  lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd1, slot: 2'd0, half: 1'b1};
+      5'd1:  lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd1, slot: 2'd0, half: 1'b0};
+      5'd2:  lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd1, slot: 2'd0, half: 1'b1};
+      5'd3:  lane_entry = '{age: 2'd2, op: OP_UPDATE, step: 2'd2, slot: 2'd0, half: 1'b0};
+      5'd4:  lane_entry = '{age: 2'd2, op: OP_UPDATE, step: 2'd2, slot: 2'd0, half: 1'b1};
       5'd5:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd0, half: 1'b0};
       5'd6:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd0, half: 1'b1};
-      5'd7:  lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd0, half: 1'b0};
-      5'd8:  lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd0, half: 1'b1};
-      5'd9:  lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd1, half: 1'b0};
-      5'd10: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd1, half: 1'b1};
-      5'd11: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd1, half: 1'b0};
-      5'd12: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd1, half: 1'b1};
-      5'd13: lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd2, slot: 2'd0, half: 1'b0};
-      5'd14: lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd2, slot: 2'd0, half: 1'b1};
-      5'd15: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd2, half: 1'b0};
-      5'd16: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd2, half: 1'b1};
-      5'd17: lane_entry = '{age: 2'd0, op: OP_NORMALIZE, step: 2'd0, slot: 2'd0, half: 1'b0};
-      5'd18: lane_entry = '{age: 2'd0, op: OP_NORMALIZE, step: 2'd0, slot: 2'd0, half: 1'b1};
-      5'd19: lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd2, slot: 2'd0, half: 1'b0};
-      5'd20: lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd2, slot: 2'd0, half: 1'b1};
-      5'd21: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd0, half: 1'b0};
-      5'd22: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd0, half: 1'b1};
-      5'd23: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd1, half: 1'b0};
-      5'd24: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd1, half: 1'b1};
-      5'd25: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd2, half: 1'b0};
-      5'd26: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd2, half: 1'b1};
-      5'd27: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd2, slot: 2'd0, half: 1'b0};
-      5'd28: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd2, slot: 2'd0, half: 1'b1};
+      5'd7:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd1, half: 1'b0};
+      5'd8:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd1, half: 1'b1};
+      5'd9:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd2, half: 1'b0};
+      5'd10: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd2, half: 1'b1};
+      5'd11: lane_entry = '{age: 2'd0, op: OP_NORMALIZE, step: 2'd0, slot: 2'd0, half: 1'b0};
+      5'd12: lane_entry = '{age: 2'd0, op: OP_NORMALIZE, step: 2'd0, slot: 2'd0, half: 1'b1};
+      5'd13: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd0, half: 1'b0};
+      5'd14: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd0, half: 1'b1};
+      5'd15: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd1, half: 1'b0};
+      5'd16: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd1, half: 1'b1};
+      5'd17: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd0, half: 1'b0};
+      5'd18: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd0, half: 1'b1};
+      5'd19: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd1, half: 1'b0};
+      5'd20: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd1, half: 1'b1};
+      5'd21: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd2, half: 1'b0};
+      5'd22: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd2, half: 1'b1};
+      5'd23: lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd2, slot: 2'd0, half: 1'b0};
+      5'd24: lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd2, slot: 2'd0, half: 1'b1};
+      5'd25: lane_entry = '{age: 2'd2, op: OP_NORMALIZE, step: 2'd3, slot: 2'd0, half: 1'b0};
+      5'd26: lane_entry = '{age: 2'd2, op: OP_NORMALIZE, step: 2'd3, slot: 2'd0, half: 1'b1};
+      5'd27: lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd2, slot: 2'd0, half: 1'b0};
+      5'd28: lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd2, slot: 2'd0, half: 1'b1};
       5'd29: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd1, slot: 2'd0, half: 1'b0};
       5'd30: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd1, slot: 2'd0, half: 1'b1};
       default: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd1, slot: 2'd1, half: 1'b0};  // phase 31
@@ -209,10 +209,10 @@
 
   always_comb begin
     case (phase)
-      5'd3:  select_entry = '{used: 1'b1, age: 2'd0, step: 2'd0};
-      5'd11: select_entry = '{used: 1'b1, age: 2'd1, step: 2'd2};
-      5'd25: select_entry = '{used: 1'b1, age: 2'd1, step: 2'd3};
-      5'd26: select_entry = '{used: 1'b1, age: 2'd0, step: 2'd1};
+      5'd1:  select_entry = '{used: 1'b1, age: 2'd0, step: 2'd0};
+      5'd10: select_entry = '{used: 1'b1, age: 2'd2, step: 2'd3};
+      5'd21: select_entry = '{used: 1'b1, age: 2'd1, step: 2'd2};
+      5'd27: select_entry = '{used: 1'b1, age: 2'd0, step: 2'd1};
       default: select_entry = '{used: 1'b0, age: 2'd0, step: 2'd0};
     endcase
   end
@@ -227,10 +227,10 @@
       5'd1:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd1};
       5'd2:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd2};
       5'd3:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd3};
-      5'd6:  port_entry = '{used: 1'b1, write: 1'b1, age: 2'd2, word: 2'd3};
-      5'd8:  port_entry = '{used: 1'b1, write: 1'b1, age: 2'd1, word: 2'd1};
-      5'd22: port_entry = '{used: 1'b1, write: 1'b1, age: 2'd0, word: 2'd0};
-      5'd24: port_entry = '{used: 1'b1, write: 1'b1, age: 2'd1, word: 2'd2};
+      5'd4:  port_entry = '{used: 1'b1, write: 1'b1, age: 2'd2, word: 2'd2};
+      5'd6:  port_entry = '{used: 1'b1, write: 1'b1, age: 2'd1, word: 2'd1};
+      5'd16: port_entry = '{used: 1'b1, write: 1'b1, age: 2'd0, word: 2'd0};
+      5'd30: port_entry = '{used: 1'b1, write: 1'b1, age: 2'd2, word: 2'd3};
       default: port_entry = '{used: 1'b0, write: 1'b0, age: 2'd0, word: 2'd0};
     endcase
   end
@@ -249,13 +249,13 @@
   assign port_address = {tone_at[port_age].slot[6:1], port_word};
   assign port_tag = tone_at[port_age].tag;
 
-  assign done_valid = phase == 5'd7 && tone_valid[2];
+  assign done_valid = phase == 5'd31 && tone_valid[2];
   assign done_record = tone_record[2];
 
   // RECURSION BOUND
   // Cycles since the first unanswered norm update of each context, for the assertion only.
   // The check is armed by the first reset, because the state before it is random in simulation.
-  logic [4:0] recursion_wait [2];
+  logic [4:0] recursion_wait [CONTEXTS];
   logic       recursion_armed = 1'b0;
 
   always_ff @(posedge clk) begin
@@ -264,7 +264,7 @@
     end
   end
 
-  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_recursion
+  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_recursion
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         recursion_wait[context_index] <= '0;
diff -ruN a/rtl/sqrd_select.sv b/rtl/sqrd_select.sv
--- a/rtl/sqrd_select.sv
+++ b/rtl/sqrd_select.sv
@@ -7,26 +7,25 @@
 
   // starting norms of a new tone
   input  logic                 load_valid,
-  input  logic                 load_context,
+  input  logic [1:0]           load_context,
   input  logic [NORM_BITS-1:0] load_norm [COLUMNS],
 
   // norm downdate
   input  logic                 update_valid,
-  input  logic                 update_context,
+  input  logic [1:0]           update_context,
   input  logic [1:0]           update_column,
   input  logic [NORM_BITS-1:0] update_norm,
 
   // selection request
   input  logic                 request_valid,
-  input  logic                 request_context,
+  input  logic [1:0]           request_context,
   input  logic [1:0]           request_step,
   input  logic [1:0]           request_record,
 
-  output logic [NORM_BITS-1:0] running_norm [2][COLUMNS],
 
-  // result, two cycles after the request
+  // result, one cycle after the request
   output logic                 result_valid,
-  output logic                 result_context,
+  output logic [1:0]           result_context,
   output logic [1:0]           result_step,
   output logic [1:0]           result_record,
   output logic [1:0]           result_pivot,
@@ -35,20 +34,21 @@
   output logic [1:0]           result_others [3],
 
   // per context: pivot and other columns of every step
-  output logic [1:0]           order [2][COLUMNS],
-  output logic [1:0]           others [2][3][3],
-  output logic [NORM_BITS-1:0] pivot_norm [2]
+  output logic [1:0]           order [CONTEXTS][COLUMNS],
+  output logic [1:0]           others [CONTEXTS][3][3],
+  output logic [NORM_BITS-1:0] pivot_norm [CONTEXTS]
 );
 
-  logic [COLUMNS-1:0] remaining [2];
+  logic [NORM_BITS-1:0] running_norm [CONTEXTS][COLUMNS];
+  logic [COLUMNS-1:0]   remaining [CONTEXTS];
 
   // RUNNING NORMS
   always_ff @(posedge clk) begin
-    for (int context_index = 0; context_index < 2; context_index++) begin
+    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
       for (int column = 0; column < COLUMNS; column++) begin
-        if (load_valid && load_context == context_index[0]) begin
+        if (load_valid && load_context == context_index[1:0]) begin
           running_norm[context_index][column] <= load_norm[column];
-        end else if (update_valid && update_context == context_index[0] && update_column == column[1:0]) begin
+        end else if (update_valid && update_context == context_index[1:0] && update_column == column[1:0]) begin
           running_norm[context_index][column] <= update_norm;
         end
       end
@@ -56,13 +56,9 @@
   end
 
   // COMPARE
-  logic                 valid_s2;
-  logic                 context_s2;
-  logic [1:0]           step_s2;
-  logic [1:0]           record_s2;
-  logic [COLUMNS-1:0]   mask_s2;
-  logic [5:0]           less_equal_s2;
-  logic [5:0]           equal_s2;
+  logic [COLUMNS-1:0]   mask;
+  logic [5:0]           less_equal;
+  logic [5:0]           equal;
   logic [NORM_BITS-1:0] norm_value [COLUMNS];
 
   localparam logic [1:0] PAIR_LOW [6] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
@@ -70,26 +66,12 @@
 
   always_comb begin
     for (int column = 0; column < COLUMNS; column++) begin
-      norm_value[column] = running_norm[request_context][column];
+      norm_value[column] = running_norm[context_of(request_context)][column];
     end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      valid_s2 <= 1'b0;
-    end else begin
-      valid_s2 <= request_valid;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    context_s2 <= request_context;
-    step_s2 <= request_step;
-    record_s2 <= request_record;
-    mask_s2 <= remaining[request_context];
+    mask = remaining[context_of(request_context)];
     for (int pair = 0; pair < 6; pair++) begin
-      less_equal_s2[pair] <= norm_value[PAIR_LOW[pair]] <= norm_value[PAIR_HIGH[pair]];
-      equal_s2[pair] <= norm_value[PAIR_LOW[pair]] == norm_value[PAIR_HIGH[pair]];
+      less_equal[pair] = norm_value[PAIR_LOW[pair]] <= norm_value[PAIR_HIGH[pair]];
+      equal[pair] = norm_value[PAIR_LOW[pair]] == norm_value[PAIR_HIGH[pair]];
     end
   end
 
@@ -111,17 +93,17 @@
       end
     end
     for (int pair = 0; pair < 6; pair++) begin
-      beats[PAIR_LOW[pair]][PAIR_HIGH[pair]] = less_equal_s2[pair];
-      beats[PAIR_HIGH[pair]][PAIR_LOW[pair]] = !less_equal_s2[pair];
-      same[PAIR_LOW[pair]][PAIR_HIGH[pair]] = equal_s2[pair];
-      same[PAIR_HIGH[pair]][PAIR_LOW[pair]] = equal_s2[pair];
+      beats[PAIR_LOW[pair]][PAIR_HIGH[pair]] = less_equal[pair];
+      beats[PAIR_HIGH[pair]][PAIR_LOW[pair]] = !less_equal[pair];
+      same[PAIR_LOW[pair]][PAIR_HIGH[pair]] = equal[pair];
+      same[PAIR_HIGH[pair]][PAIR_LOW[pair]] = equal[pair];
     end
 
     winner = '0;
     for (int column = 0; column < COLUMNS; column++) begin
-      winner[column] = mask_s2[column];
+      winner[column] = mask[column];
       for (int other = 0; other < COLUMNS; other++) begin
-        if (other != column && mask_s2[other] && !beats[column][other]) begin
+        if (other != column && mask[other] && !beats[column][other]) begin
           winner[column] = 1'b0;
         end
       end
@@ -135,12 +117,12 @@
       end
     end
     for (int other = 0; other < COLUMNS; other++) begin
-      if (other[1:0] != pivot && mask_s2[other] && same[pivot][other]) begin
+      if (other[1:0] != pivot && mask[other] && same[pivot][other]) begin
         tie = 1'b1;
       end
     end
 
-    left_over = mask_s2 & ~(COLUMNS'(1) << pivot);
+    left_over = mask & ~(COLUMNS'(1) << pivot);
     for (int slot = 0; slot < 3; slot++) begin
       listed[slot] = '0;
     end
@@ -158,33 +140,33 @@
     if (!rst_n) begin
       result_valid <= 1'b0;
     end else begin
-      result_valid <= valid_s2;
+      result_valid <= request_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    result_context <= context_s2;
-    result_step <= step_s2;
-    result_record <= record_s2;
+    result_context <= request_context;
+    result_step <= request_step;
+    result_record <= request_record;
     result_pivot <= pivot;
-    result_norm <= running_norm[context_s2][pivot];
+    result_norm <= norm_value[pivot];
     result_tie <= tie;
     result_others <= listed;
   end
 
   // PER-CONTEXT STATE
   always_ff @(posedge clk) begin
-    for (int context_index = 0; context_index < 2; context_index++) begin
-      if (load_valid && load_context == context_index[0]) begin
+    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
+      if (load_valid && load_context == context_index[1:0]) begin
         remaining[context_index] <= '1;
-      end else if (valid_s2 && context_s2 == context_index[0]) begin
+      end else if (request_valid && request_context == context_index[1:0]) begin
         remaining[context_index] <= left_over;
       end
-      if (valid_s2 && context_s2 == context_index[0]) begin
-        order[context_index][step_s2] <= pivot;
-        pivot_norm[context_index] <= running_norm[context_index][pivot];
-        if (step_s2 != 2'd3) begin
-          others[context_index][step_s2] <= listed;
+      if (request_valid && request_context == context_index[1:0]) begin
+        order[context_index][request_step] <= pivot;
+        pivot_norm[context_index] <= norm_value[pivot];
+        if (request_step != 2'd3) begin
+          others[context_index][request_step] <= listed;
         end
       end
     end
