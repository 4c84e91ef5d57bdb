// Sorted QR decomposition partition: two interleaved tones on two complex lanes.
module sqrd_engine
  import sqrd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [196:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [206:0] out_data,

  output logic         sts_norm_clamp,
  output logic         sts_rsqrt_sat,
  output logic         sts_norm_tie,
  output logic         sts_busy,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The port goes to one flop, and every unit resets from it a cycle later. Only in_ready and
  // out_valid take the port directly, so they fall in the first cycle of the reset.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // INGRESS
  logic                 ingress_request;
  logic                 ingress_bank;
  logic [7:0]           ingress_address;
  logic [WORD_BITS-1:0] ingress_data;
  logic                 ingress_grant;
  logic                 pending_valid [2];
  logic [NORM_BITS-1:0] pending_norm [2][COLUMNS];
  logic                 start_valid;
  logic                 start_context;
  logic                 start_bank;
  logic [1:0]           start_record;
  logic [6:0]           start_slot;
  logic                 ingress_holding;

  sqrd_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .port_rst_n      (core_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .store_request   (ingress_request),
    .store_bank      (ingress_bank),
    .store_address   (ingress_address),
    .store_data      (ingress_data),
    .store_grant     (ingress_grant),
    .pending_valid   (pending_valid),
    .pending_norm    (pending_norm),
    .pending_take    (start_valid),
    .pending_bank    (start_bank),
    .holding         (ingress_holding)
  );

  // SCHEDULER
  logic [RECORDS-1:0] record_busy;
  logic               tag_valid;
  lane_op_e           lane_op;
  logic               lane_context;
  logic [1:0]         lane_step;
  logic [1:0]         lane_slot;
  logic               lane_half;
  logic [1:0]         lane_record;
  logic               select_valid;
  logic               select_context;
  logic [1:0]         select_step;
  logic [1:0]         select_record;
  logic               port_valid;
  logic               port_write;
  logic               port_bank;
  logic [7:0]         port_address;
  logic               port_context;
  logic [1:0]         port_word;
  logic [3:0]         port_tag;
  logic               done_valid;
  logic [1:0]         done_record;
  logic               norm_valid;
  logic               norm_context;
  logic               result_valid;
  logic               result_context;
  logic [WORD_BITS-1:0] read_data [2];
  logic               load_arrives;
  logic               load_bank;
  logic               load_context;
  logic [1:0]         load_column;

  assign tag_valid = load_arrives && load_column == 2'd0;

  sqrd_scheduler u_scheduler (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .pending_valid       (pending_valid),
    .record_busy         (record_busy),
    .start_valid         (start_valid),
    .start_context       (start_context),
    .start_bank          (start_bank),
    .start_record        (start_record),
    .start_slot          (start_slot),
    .tag_valid           (tag_valid),
    .tag_value           (read_data[load_bank][COLUMN_BITS+3 +: 4]),
    .lane_op             (lane_op),
    .lane_context        (lane_context),
    .lane_step           (lane_step),
    .lane_slot           (lane_slot),
    .lane_half           (lane_half),
    .lane_record         (lane_record),
    .select_valid        (select_valid),
    .select_context      (select_context),
    .select_step         (select_step),
    .select_record       (select_record),
    .port_valid          (port_valid),
    .port_write          (port_write),
    .port_bank           (port_bank),
    .port_address        (port_address),
    .port_context        (port_context),
    .port_word           (port_word),
    .port_tag            (port_tag),
    .done_valid          (done_valid),
    .done_record         (done_record),
    .norm_update_valid   (norm_valid),
    .norm_update_context (norm_context),
    .select_done_valid   (result_valid),
    .select_done_context (result_context)
  );

  // SELECTOR
  logic [NORM_BITS-1:0] running_norm [2][COLUMNS];
  logic [1:0]           result_step;
  logic [1:0]           result_record;
  logic [1:0]           result_pivot;
  logic [NORM_BITS-1:0] result_norm;
  logic                 result_tie;
  logic [1:0]           result_others [3];
  logic [1:0]           order [2][COLUMNS];
  logic [1:0]           others [2][3][3];
  logic [NORM_BITS-1:0] pivot_norm [2];
  logic [1:0]           norm_column;
  logic [NORM_BITS-1:0] norm_value;
  logic                 norm_clamped;
  logic [1:0]           norm_record;

  sqrd_select u_select (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .load_valid      (start_valid),
    .load_context    (start_context),
    .load_norm       (pending_norm[start_bank]),
    .update_valid    (norm_valid),
    .update_context  (norm_context),
    .update_column   (norm_column),
    .update_norm     (norm_value),
    .request_valid   (select_valid),
    .request_context (select_context),
    .request_step    (select_step),
    .request_record  (select_record),
    .running_norm    (running_norm),
    .result_valid    (result_valid),
    .result_context  (result_context),
    .result_step     (result_step),
    .result_record   (result_record),
    .result_pivot    (result_pivot),
    .result_norm     (result_norm),
    .result_tie      (result_tie),
    .result_others   (result_others),
    .order           (order),
    .others          (others),
    .pivot_norm      (pivot_norm)
  );

  // RECIPROCAL SQUARE ROOT
  logic                     rsqrt_valid;
  logic [MANTISSA_BITS-1:0] rsqrt_mantissa;
  logic [EXPONENT_BITS-1:0] rsqrt_exponent;
  logic                     rsqrt_saturated;
  logic [4:0]               rsqrt_tag;
  logic                     rsqrt_context;
  logic [1:0]               rsqrt_step;
  logic [1:0]               rsqrt_record;
  logic [MANTISSA_BITS-1:0] mantissa [2];
  logic [EXPONENT_BITS-1:0] exponent [2];

  sqrd_rsqrt u_rsqrt (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .in_valid      (result_valid),
    .in_norm       (result_norm),
    .in_tag        ({result_record, result_step, result_context}),
    .out_valid     (rsqrt_valid),
    .out_mantissa  (rsqrt_mantissa),
    .out_exponent  (rsqrt_exponent),
    .out_saturated (rsqrt_saturated),
    .out_tag       (rsqrt_tag)
  );

  assign rsqrt_context = rsqrt_tag[0];
  assign rsqrt_step = rsqrt_tag[2:1];
  assign rsqrt_record = rsqrt_tag[4:3];

  always_ff @(posedge core_clk) begin
    if (rsqrt_valid) begin
      mantissa[rsqrt_context] <= rsqrt_mantissa;
      exponent[rsqrt_context] <= rsqrt_exponent;
    end
  end

  // LANE OPERANDS
  entry_t       pivot_entry [LANES];
  entry_t       column_entry [LANES];
  coefficient_t coefficient [2][3];
  logic [1:0]   lane_pivot;
  logic [1:0]   lane_column;
  logic [1:0]   lane_others [3];
  coefficient_t lane_coefficient;
  logic         lane_last_read;
  logic         lane_last_write;
  logic [1:0]   lane_target;
  logic [10:0]  lane_tag;

  assign lane_pivot = order[lane_context][lane_step];

  // Step and slot 3 read entry 0 of the three-entry lists, so every read is defined.
  always_comb begin
    case (lane_step)
      2'd1:    lane_others = others[lane_context][1];
      2'd2:    lane_others = others[lane_context][2];
      default: lane_others = others[lane_context][0];
    endcase
    case (lane_slot)
      2'd1: begin
        lane_column = lane_others[1];
        lane_coefficient = coefficient[lane_context][1];
      end
      2'd2: begin
        lane_column = lane_others[2];
        lane_coefficient = coefficient[lane_context][2];
      end
      default: begin
        lane_column = lane_others[0];
        lane_coefficient = coefficient[lane_context][0];
      end
    endcase
  end

  assign lane_last_read = lane_op == OP_NORMALIZE && lane_step == 2'd3;
  assign lane_last_write = lane_last_read || (lane_op == OP_UPDATE && lane_step == 2'd2);
  assign lane_target = lane_op == OP_NORMALIZE ? lane_pivot : lane_column;
  assign lane_tag = {lane_record, lane_last_write, lane_target, lane_half, lane_slot, lane_step, lane_context};

  // LANES
  lane_op_e           result_op [LANES];
  logic [10:0]        result_tag [LANES];
  entry_t             result_entry [LANES];
  logic signed [32:0] product_re [LANES];
  logic signed [32:0] product_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sqrd_lane #(
      .TAG_WIDTH (11)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (reset_n),
      .in_op          (lane_op),
      .in_pivot       (pivot_entry[lane]),
      .in_column      (column_entry[lane]),
      .in_coefficient (lane_coefficient),
      .in_mantissa    (mantissa[lane_context]),
      .in_exponent    (exponent[lane_context]),
      .in_tag         (lane_tag),
      .out_op         (result_op[lane]),
      .out_tag        (result_tag[lane]),
      .out_entry      (result_entry[lane]),
      .out_product_re (product_re[lane]),
      .out_product_im (product_im[lane])
    );
  end

  // REGISTER FILE
  logic                   result_write;
  logic [COLUMN_BITS-1:0] write_back_data;

  assign result_write = result_op[0] == OP_NORMALIZE || result_op[0] == OP_UPDATE;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      load_arrives <= 1'b0;
    end else begin
      load_arrives <= port_valid && !port_write;
    end
  end

  always_ff @(posedge core_clk) begin
    load_bank <= port_bank;
    load_context <= port_context;
    load_column <= port_word;
  end

  sqrd_regfile u_regfile (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .load_valid    (load_arrives),
    .load_context  (load_context),
    .load_column   (load_column),
    .load_data     (read_data[load_bank][COLUMN_BITS-1:0]),
    .write_valid   (result_write),
    .write_last    (result_tag[0][8]),
    .write_context (result_tag[0][0]),
    .write_column  (result_tag[0][7:6]),
    .write_half    (result_tag[0][5]),
    .write_entry   (result_entry),
    .read_last     (lane_last_read),
    .read_context  (lane_context),
    .read_pivot    (lane_pivot),
    .read_column   (lane_column),
    .read_half     (lane_half),
    .pivot_entry   (pivot_entry),
    .column_entry  (column_entry),
    .store_last    (port_word == 2'd3),
    .store_context (port_context),
    .store_column  (order[port_context][port_word]),
    .store_data    (write_back_data)
  );

  // NORM UPDATER
  logic         r_valid;
  logic         r_diagonal;
  logic [1:0]   r_record;
  logic [1:0]   r_step;
  logic [1:0]   r_slot;
  coefficient_t r_value;

  sqrd_norm_update u_norm_update (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .product_valid     (result_op[0] == OP_INNER),
    .product_last_half (result_tag[0][5]),
    .product_re        (product_re),
    .product_im        (product_im),
    .product_context   (result_tag[0][0]),
    .product_step      (result_tag[0][2:1]),
    .product_slot      (result_tag[0][4:3]),
    .product_column    (result_tag[0][7:6]),
    .product_record    (result_tag[0][10:9]),
    .diagonal_valid    (rsqrt_valid),
    .diagonal_norm     (pivot_norm[rsqrt_context]),
    .diagonal_mantissa (rsqrt_mantissa),
    .diagonal_exponent (rsqrt_exponent),
    .diagonal_step     (rsqrt_step),
    .diagonal_record   (rsqrt_record),
    .mantissa          (mantissa),
    .exponent          (exponent),
    .running_norm      (running_norm),
    .coefficient       (coefficient),
    .r_valid           (r_valid),
    .r_diagonal        (r_diagonal),
    .r_record          (r_record),
    .r_step            (r_step),
    .r_slot            (r_slot),
    .r_value           (r_value),
    .norm_valid        (norm_valid),
    .norm_context      (norm_context),
    .norm_column       (norm_column),
    .norm_value        (norm_value),
    .norm_clamped      (norm_clamped),
    .norm_record       (norm_record)
  );

  // COLUMN STORE
  logic                 egress_request;
  logic                 egress_bank;
  logic [7:0]           egress_address;
  logic                 egress_grant;

  sqrd_store u_store (
    .clk              (core_clk),
    .schedule_valid   (port_valid),
    .schedule_write   (port_write),
    .schedule_bank    (port_bank),
    .schedule_address (port_address),
    .schedule_data    ({9'd0, port_tag, 1'b1, port_word, write_back_data}),
    .ingress_request  (ingress_request),
    .ingress_bank     (ingress_bank),
    .ingress_address  (ingress_address),
    .ingress_data     (ingress_data),
    .ingress_grant    (ingress_grant),
    .egress_request   (egress_request),
    .egress_bank      (egress_bank),
    .egress_address   (egress_address),
    .egress_grant     (egress_grant),
    .read_data        (read_data)
  );

  // EGRESS
  sqrd_egress u_egress (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .port_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .start_valid     (start_valid),
    .start_record    (start_record),
    .start_slot      (start_slot),
    .done_valid      (done_valid),
    .done_record     (done_record),
    .record_busy     (record_busy),
    .select_valid    (result_valid),
    .select_record   (result_record),
    .select_step     (result_step),
    .select_pivot    (result_pivot),
    .select_others   (result_others),
    .select_tie      (result_tie),
    .rsqrt_valid     (rsqrt_valid),
    .rsqrt_record    (rsqrt_record),
    .rsqrt_saturated (rsqrt_saturated),
    .r_valid         (r_valid),
    .r_diagonal      (r_diagonal),
    .r_record        (r_record),
    .r_step          (r_step),
    .r_slot          (r_slot),
    .r_value         (r_value),
    .clamp_valid     (norm_valid && norm_clamped),
    .clamp_record    (norm_record),
    .store_request   (egress_request),
    .store_bank      (egress_bank),
    .store_address   (egress_address),
    .store_grant     (egress_grant),
    .store_data      (read_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data)
  );

  // STATUS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sts_norm_clamp <= 1'b0;
      sts_rsqrt_sat <= 1'b0;
      sts_norm_tie <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      sts_norm_clamp <= norm_valid && norm_clamped;
      sts_rsqrt_sat <= rsqrt_valid && rsqrt_saturated;
      sts_norm_tie <= result_valid && result_tie;
      sts_busy <= ingress_holding || pending_valid[0] || pending_valid[1] || record_busy != '0 || out_valid;
    end
  end

endmodule
