--- a/rtl/sqrd_column_norm.sv
+++ b/rtl/sqrd_column_norm.sv
@@ -4,6 +4,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   // update results as they are written to the register file
   input  logic                 result_valid,
@@ -66,11 +67,17 @@
   // written in the same cycle, so that the next selection can read it.
   logic [29:0] first_pair;
   logic [29:0] total;
+  logic        first_clk;
 
-  always_ff @(posedge clk) begin
-    if (held_valid && !held_half) begin
-      first_pair <= pair_sum;
-    end
+  sqrd_clock_gate u_first_gate (
+    .clk       (clk),
+    .enable    (held_valid && !held_half),
+    .scan_en   (scan_en),
+    .gated_clk (first_clk)
+  );
+
+  always_ff @(posedge first_clk) begin
+    first_pair <= pair_sum;
   end
 
   assign total = first_pair + pair_sum;
--- a/rtl/sqrd_egress.sv
+++ b/rtl/sqrd_egress.sv
@@ -77,7 +77,7 @@
 
     sqrd_clock_gate u_gate (
       .clk       (clk),
-      .enable    (starting || selecting || saturating || scaling || clamping),
+      .enable    (starting || selecting || saturating || clamping),
       .scan_en   (scan_en),
       .gated_clk (gated_clk)
     );
@@ -103,11 +103,48 @@
           held_others[select_step] <= select_others;
         end
       end
-      if (scaling && r_diagonal) begin
-        held_diagonal[r_step] <= r_value.re;
+    end
+
+    // Every R entry has a gate of its own on the free-running clock, with its whole load
+    // condition as enable, rather than a second gate behind the record's.
+    for (genvar step = 0; step < COLUMNS; step++) begin : g_diagonal
+      logic diagonal_clk;
+
+      sqrd_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (scaling && r_diagonal && r_step == step),
+        .scan_en   (scan_en),
+        .gated_clk (diagonal_clk)
+      );
+
+      always_ff @(posedge diagonal_clk) begin
+        held_diagonal[step] <= r_value.re;
       end
-      if (scaling && !r_diagonal && r_step != 2'd3 && r_slot != 2'd3) begin
-        held_upper[r_step][r_slot] <= r_value;
+    end
+
+    // Step s has 3 - s coefficients, so entries (1, 2), (2, 1) and (2, 2) are never written or read,
+    // and get neither a register nor a gate.
+    for (genvar step = 0; step < 3; step++) begin : g_upper
+      for (genvar position = 0; position < 3; position++) begin : g_position
+        if (position < 3 - step) begin : g_entry
+          logic         upper_clk;
+          coefficient_t entry;
+
+          sqrd_clock_gate u_gate (
+            .clk       (clk),
+            .enable    (scaling && !r_diagonal && r_step == step && r_slot == position),
+            .scan_en   (scan_en),
+            .gated_clk (upper_clk)
+          );
+
+          always_ff @(posedge upper_clk) begin
+            entry <= r_value;
+          end
+
+          assign held_upper[step][position] = entry;
+        end else begin : g_unused
+          assign held_upper[step][position] = '0;
+        end
       end
     end
 
@@ -210,6 +247,9 @@
   logic         take;
   logic         push_if_taken;
   logic         push_if_held;
+  logic [1:0]   queue_load;
+  logic [1:0]   queue_clk;
+  logic         output_clk;
 
   assign pop = out_valid && out_ready;
   assign take = !out_valid || out_ready;
@@ -225,19 +265,44 @@
   assign push_if_taken = read_push || forming_r;
   assign push_if_held = read_push || (forming_r && count != 2'(DEPTH));
 
-  always_ff @(posedge clk) begin
-    if (take) begin
-      out_data <= count[1] ? queue[0] : push_data;
-      queue[0] <= count == 2'd2 && push_if_taken ? push_data : queue[1];
-      queue[1] <= push_data;
-    end else begin
-      if (count == 2'd1 && push_if_held) begin
-        queue[0] <= push_data;
-      end
-      if (count == 2'd2 && push_if_held) begin
-        queue[1] <= push_data;
-      end
+  // out_ready reaches the enables of these three gates through take, so its port budget now
+  // ends at a clock gate.
+  assign queue_load[0] = take || (count == 2'd1 && push_if_held);
+  assign queue_load[1] = take || (count == 2'd2 && push_if_held);
+
+  sqrd_clock_gate u_output_gate (
+    .clk       (clk),
+    .enable    (take),
+    .scan_en   (scan_en),
+    .gated_clk (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
+    out_data <= count[1] ? queue[0] : push_data;
+  end
+
+  // Each queue entry is a register of its own, because an array written on two gated clocks reads
+  // as a memory with write ports on different clocks.
+  logic [206:0] queue_next [2];
+
+  assign queue_next[0] = !take || (count == 2'd2 && push_if_taken) ? push_data : queue[1];
+  assign queue_next[1] = push_data;
+
+  for (genvar position = 0; position < 2; position++) begin : g_queue
+    logic [206:0] entry;
+
+    sqrd_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (queue_load[position]),
+      .scan_en   (scan_en),
+      .gated_clk (queue_clk[position])
+    );
+
+    always_ff @(posedge queue_clk[position]) begin
+      entry <= queue_next[position];
     end
+
+    assign queue[position] = entry;
   end
 
   // READ SEQUENCE
@@ -252,6 +317,7 @@
   logic [WORD_BITS-1:0]    arriving;
   logic                    buffer_room;
   logic                    room_next;
+  logic                    word_clk;
 
   assign buffer_room = count != 2'(DEPTH) || pop;
   assign room_next = 3'(count) + 3'(push) < 3'(DEPTH);
@@ -287,14 +353,22 @@
       arriving_word <= word;
       arriving_bank <= store_bank;
     end
-    if (read_arrives && !arriving_word[0]) begin
-      held_word <= arriving[COLUMN_BITS-1:0];
-    end
     if (read_arrives && arriving_word == 2'd0) begin
       header_tag <= arriving[COLUMN_BITS+3 +: 4];
     end
   end
 
+  sqrd_clock_gate u_word_gate (
+    .clk       (clk),
+    .enable    (read_arrives && !arriving_word[0]),
+    .scan_en   (scan_en),
+    .gated_clk (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
+    held_word <= arriving[COLUMN_BITS-1:0];
+  end
+
   // BEAT ASSEMBLY
   function automatic logic [OUT_BITS-1:0] round_q(input logic [ENTRY_BITS-1:0] value);
     logic signed [ENTRY_BITS:0] rounded;
--- a/rtl/sqrd_engine.sv
+++ b/rtl/sqrd_engine.sv
@@ -54,6 +54,7 @@
     .clk             (core_clk),
     .rst_n           (reset_n),
     .port_rst_n      (core_rst_n),
+    .scan_en         (scan_en),
     .in_valid        (in_valid),
     .in_ready        (in_ready),
     .in_data         (in_data),
@@ -156,6 +157,7 @@
   sqrd_select u_select (
     .clk             (core_clk),
     .rst_n           (reset_n),
+    .scan_en         (scan_en),
     .load_valid      (start_valid),
     .load_context    (start_context),
     .load_norm       (pending_norm[start_bank]),
@@ -215,18 +217,30 @@
 
   // A reciprocal is forwarded to the lanes and the scaling in the cycle it arrives, because the
   // normalization of steps 1 and 2 issues then.
+  // Each context's reciprocal is a register of its own, because an array written on several gated
+  // clocks reads as a memory with write ports on different clocks.
   for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_reciprocal
-    logic arriving;
+    logic                     arriving;
+    logic                     gated_clk;
+    logic [MANTISSA_BITS-1:0] held_mantissa;
+    logic [EXPONENT_BITS-1:0] held_exponent;
 
     assign arriving = rsqrt_valid && rsqrt_context == context_index;
-    assign mantissa_now[context_index] = arriving ? rsqrt_mantissa : mantissa[context_index];
-    assign exponent_now[context_index] = arriving ? rsqrt_exponent : exponent[context_index];
+    assign mantissa[context_index] = held_mantissa;
+    assign exponent[context_index] = held_exponent;
+    assign mantissa_now[context_index] = arriving ? rsqrt_mantissa : held_mantissa;
+    assign exponent_now[context_index] = arriving ? rsqrt_exponent : held_exponent;
+
+    sqrd_clock_gate u_gate (
+      .clk       (core_clk),
+      .enable    (arriving),
+      .scan_en   (scan_en),
+      .gated_clk (gated_clk)
+    );
 
-    always_ff @(posedge core_clk) begin
-      if (arriving) begin
-        mantissa[context_index] <= rsqrt_mantissa;
-        exponent[context_index] <= rsqrt_exponent;
-      end
+    always_ff @(posedge gated_clk) begin
+      held_mantissa <= rsqrt_mantissa;
+      held_exponent <= rsqrt_exponent;
     end
   end
 
@@ -404,6 +418,7 @@
   sqrd_norm_update u_norm_update (
     .clk               (core_clk),
     .rst_n             (reset_n),
+    .scan_en           (scan_en),
     .product_valid     (result_op[0] == OP_INNER),
     .product_last_half (result_tag[0][6]),
     .product_re        (product_re),
@@ -433,6 +448,7 @@
   sqrd_column_norm u_column_norm (
     .clk            (core_clk),
     .rst_n          (reset_n),
+    .scan_en        (scan_en),
     .result_valid   (result_op[0] == OP_UPDATE),
     .result_context (result_tag[0][1:0]),
     .result_column  (result_tag[0][8:7]),
--- a/rtl/sqrd_ingress.sv
+++ b/rtl/sqrd_ingress.sv
@@ -5,6 +5,7 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 port_rst_n,
+  input  logic                 scan_en,
 
   input  logic                 in_valid,
   output logic                 in_ready,
@@ -33,6 +34,7 @@
   logic [196:0] input_beat;
   logic         accept;
   logic         input_next;
+  logic         input_clk;
 
   // BEAT REGISTER
   logic         beat_valid;
@@ -45,6 +47,7 @@
   logic         writing;
   logic         beat_done;
   logic         beat_free;
+  logic         beat_clk;
 
   assign accept = in_valid && in_ready;
   assign input_next = rst_n && (accept || (input_valid && !beat_free));
@@ -54,10 +57,15 @@
     in_ready <= port_rst_n && !input_next;
   end
 
-  always_ff @(posedge clk) begin
-    if (in_ready) begin
-      input_beat <= in_data;
-    end
+  sqrd_clock_gate u_input_gate (
+    .clk       (clk),
+    .enable    (in_ready),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
+    input_beat <= in_data;
   end
 
   // A first beat waits until the tone before it in the same bank has started, because its norms
@@ -85,11 +93,23 @@
     end
   end
 
+  // beat_first stays on the free-running clock because it feeds the beat gate's own enable
+  // through waiting and the store grant.
+  sqrd_clock_gate u_beat_gate (
+    .clk       (clk),
+    .enable    (beat_free && input_valid),
+    .scan_en   (scan_en),
+    .gated_clk (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
+    beat_columns <= input_beat[191:0];
+    beat_tag <= input_beat[196:193];
+  end
+
   always_ff @(posedge clk) begin
     if (beat_free && input_valid) begin
-      beat_columns <= input_beat[191:0];
       beat_first <= input_beat[192];
-      beat_tag <= input_beat[196:193];
     end
   end
 
@@ -162,9 +182,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (square_valid) begin
-      pending_norm[square_bank][square_column] <= norm_sum;
+  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
+    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
+      logic gated_clk;
+
+      sqrd_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (square_valid && square_bank == bank && square_column == column),
+        .scan_en   (scan_en),
+        .gated_clk (gated_clk)
+      );
+
+      always_ff @(posedge gated_clk) begin
+        pending_norm[bank][column] <= norm_sum;
+      end
     end
   end
 
--- a/rtl/sqrd_norm_update.sv
+++ b/rtl/sqrd_norm_update.sv
@@ -4,6 +4,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
 
   // lane products at the end of the lane pipeline
   input  logic                     product_valid,
@@ -69,19 +70,35 @@
   assign total_re = partial_re + lane_sum_re;
   assign total_im = partial_im + lane_sum_im;
 
-  always_ff @(posedge clk) begin
-    if (product_valid && !product_last_half) begin
-      partial_re <= lane_sum_re;
-      partial_im <= lane_sum_im;
-    end
-    if (product_valid && product_last_half) begin
-      inner_re <= saturate_product(total_re);
-      inner_im <= saturate_product(total_im);
-      inner_context <= product_context;
-      inner_step <= product_step;
-      inner_slot <= product_slot;
-      inner_record <= product_record;
-    end
+  logic partial_clk;
+  logic inner_clk;
+
+  sqrd_clock_gate u_partial_gate (
+    .clk       (clk),
+    .enable    (product_valid && !product_last_half),
+    .scan_en   (scan_en),
+    .gated_clk (partial_clk)
+  );
+
+  sqrd_clock_gate u_inner_gate (
+    .clk       (clk),
+    .enable    (product_valid && product_last_half),
+    .scan_en   (scan_en),
+    .gated_clk (inner_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
+    partial_re <= lane_sum_re;
+    partial_im <= lane_sum_im;
+  end
+
+  always_ff @(posedge inner_clk) begin
+    inner_re <= saturate_product(total_re);
+    inner_im <= saturate_product(total_im);
+    inner_context <= product_context;
+    inner_step <= product_step;
+    inner_slot <= product_slot;
+    inner_record <= product_record;
   end
 
   // The product waits one cycle in its register so that the multiplier slot matches the cycle table.
@@ -218,12 +235,20 @@
   assign r_s3.re = to_r(scaled_re_s3, shift_s3);
   assign r_s3.im = to_r(scaled_im_s3, shift_s3);
 
-  always_ff @(posedge clk) begin
-    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
-      for (int slot = 0; slot < 3; slot++) begin
-        if (valid_s3 && !diagonal_s3 && context_s3 == context_index[1:0] && slot_s3 == slot[1:0]) begin
-          coefficient[context_index][slot] <= r_s3;
-        end
+  // COEFFICIENTS
+  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
+    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
+      logic gated_clk;
+
+      sqrd_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (valid_s3 && !diagonal_s3 && context_s3 == context_index && slot_s3 == slot),
+        .scan_en   (scan_en),
+        .gated_clk (gated_clk)
+      );
+
+      always_ff @(posedge gated_clk) begin
+        coefficient[context_index][slot] <= r_s3;
       end
     end
   end
--- a/rtl/sqrd_select.sv
+++ b/rtl/sqrd_select.sv
@@ -4,6 +4,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   // starting norms of a new tone
   input  logic                 load_valid,
@@ -46,11 +47,24 @@
   for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
     for (genvar column = 0; column < COLUMNS; column++) begin : g_column
       logic [NORM_BITS-1:0] norm;
+      logic                 loading;
+      logic                 updating;
+      logic                 gated_clk;
+
+      assign loading = load_valid && load_context == context_index;
+      assign updating = update_valid && update_context == context_index && update_column == column;
+
+      sqrd_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (loading || updating),
+        .scan_en   (scan_en),
+        .gated_clk (gated_clk)
+      );
 
-      always_ff @(posedge clk) begin
-        if (load_valid && load_context == context_index) begin
+      always_ff @(posedge gated_clk) begin
+        if (loading) begin
           norm <= load_norm[column];
-        end else if (update_valid && update_context == context_index && update_column == column) begin
+        end else begin
           norm <= update_norm;
         end
       end
@@ -177,12 +191,48 @@
       end else if (request_valid && request_context == context_index[1:0]) begin
         remaining[context_index] <= left_over;
       end
-      if (request_valid && request_context == context_index[1:0]) begin
-        order[context_index][request_step] <= pivot;
-        pivot_norm[context_index] <= norm_value[pivot];
-        if (request_step != 2'd3) begin
-          others[context_index][request_step] <= listed;
-        end
+    end
+  end
+
+  // PIVOTS
+  // The pivot and list of a step share a gate. Step 3 has no list, so its pivot stays on the
+  // free-running clock.
+  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_state
+    logic requested;
+    logic pivot_clk;
+
+    assign requested = request_valid && request_context == context_index;
+
+    sqrd_clock_gate u_pivot_gate (
+      .clk       (clk),
+      .enable    (requested),
+      .scan_en   (scan_en),
+      .gated_clk (pivot_clk)
+    );
+
+    always_ff @(posedge pivot_clk) begin
+      pivot_norm[context_index] <= norm_value[pivot];
+    end
+
+    for (genvar step = 0; step < 3; step++) begin : g_step
+      logic gated_clk;
+
+      sqrd_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (requested && request_step == step),
+        .scan_en   (scan_en),
+        .gated_clk (gated_clk)
+      );
+
+      always_ff @(posedge gated_clk) begin
+        order[context_index][step] <= pivot;
+        others[context_index][step] <= listed;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (requested && request_step == 2'd3) begin
+        order[context_index][3] <= pivot;
       end
     end
   end
