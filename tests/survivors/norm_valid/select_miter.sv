// The select unit beside its mutant with update_valid stuck at 1, on shared free inputs.
module select_miter
  import sqrd_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 load_valid,
  input logic [1:0]           load_context,
  input logic [NORM_BITS-1:0] load_norm [COLUMNS],
  input logic                 update_valid,
  input logic [1:0]           update_context,
  input logic [1:0]           update_column,
  input logic [NORM_BITS-1:0] update_norm,
  input logic                 request_valid,
  input logic [1:0]           request_context,
  input logic [1:0]           request_step,
  input logic [1:0]           request_record
);

  // DESIGN AND MUTANT
  logic                 result_valid [2];
  logic [1:0]           result_context [2];
  logic [1:0]           result_step [2];
  logic [1:0]           result_record [2];
  logic [1:0]           result_pivot [2];
  logic [NORM_BITS-1:0] result_norm [2];
  logic                 result_tie [2];
  logic [1:0]           result_others [2][3];
  logic [1:0]           order [2][CONTEXTS][COLUMNS];
  logic [1:0]           others [2][CONTEXTS][3][3];
  logic [NORM_BITS-1:0] pivot_norm [2][CONTEXTS];
  logic [NORM_BITS-1:0] probe_norm [2][CONTEXTS][COLUMNS];
  logic [COLUMNS-1:0]   probe_remaining [2][CONTEXTS];
  logic [COLUMNS-1:0]   probe_mask [2];
  logic [1:0]           probe_pivot [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    sqrd_select_probe u_select (
      .clk             (clk),
      .rst_n           (rst_n),
      .load_valid      (load_valid),
      .load_context    (load_context),
      .load_norm       (load_norm),
      .update_valid    (copy == 0 ? update_valid : 1'b1),
      .update_context  (update_context),
      .update_column   (update_column),
      .update_norm     (update_norm),
      .request_valid   (request_valid),
      .request_context (request_context),
      .request_step    (request_step),
      .request_record  (request_record),
      .result_valid    (result_valid[copy]),
      .result_context  (result_context[copy]),
      .result_step     (result_step[copy]),
      .result_record   (result_record[copy]),
      .result_pivot    (result_pivot[copy]),
      .result_norm     (result_norm[copy]),
      .result_tie      (result_tie[copy]),
      .result_others   (result_others[copy]),
      .order           (order[copy]),
      .others          (others[copy]),
      .pivot_norm      (pivot_norm[copy]),
      .probe_norm      (probe_norm[copy]),
      .probe_remaining (probe_remaining[copy]),
      .probe_mask      (probe_mask[copy]),
      .probe_pivot     (probe_pivot[copy])
    );
  end

  // DIRTY ENTRIES
  // The monitor of the partition proof: an entry is dirty when the mutant wrote it and the design
  // did not, since its last load or true update.
  logic [COLUMNS-1:0] dirty [CONTEXTS];
  logic [COLUMNS-1:0] dirty_read;
  logic               first;

  initial begin
    first = 1'b1;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) dirty[context_index] = '0;
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (load_valid && load_context == context_index[1:0]) begin
          dirty[context_index][column] <= 1'b0;
        end else if (update_context == context_index[1:0] && update_column == column[1:0]) begin
          dirty[context_index][column] <= !update_valid;
        end
      end
    end
  end

  always_comb begin
    case (request_context)
      2'd1:    dirty_read = dirty[1];
      2'd2:    dirty_read = dirty[2];
      default: dirty_read = dirty[0];
    endcase
  end

  // ASSUMPTIONS
  // Both start from the same state in a reset cycle, as in the partition proof, and a selection
  // reads no dirty entry of the design, which that proof shows.
  always_comb begin
    if (first) begin
      reset_start : assume (!rst_n);
      same_start : assume (probe_norm[0] == probe_norm[1] && probe_remaining[0] == probe_remaining[1] &&
                           result_valid[0] == result_valid[1] && result_context[0] == result_context[1] &&
                           result_step[0] == result_step[1] && result_record[0] == result_record[1] &&
                           result_pivot[0] == result_pivot[1] && result_norm[0] == result_norm[1] &&
                           result_tie[0] == result_tie[1] && result_others[0] == result_others[1] &&
                           order[0] == order[1] && others[0] == others[1] && pivot_norm[0] == pivot_norm[1]);
    end
    if (request_valid) begin
      clean_read : assume ((dirty_read & (probe_mask[0] | (COLUMNS'(1) << probe_pivot[0]))) == '0);
    end
  end

  // CLAIMS
  // Selection results are compared when valid, because every unit that takes them qualifies them
  // with result_valid.
  always_comb begin
    same_valid : assert (result_valid[0] == result_valid[1] && result_context[0] == result_context[1] &&
                         result_step[0] == result_step[1] && result_record[0] == result_record[1]);
    if (result_valid[0]) begin
      same_result : assert (result_pivot[0] == result_pivot[1] && result_norm[0] == result_norm[1] &&
                            result_tie[0] == result_tie[1] && result_others[0] == result_others[1]);
    end
    same_context : assert (order[0] == order[1] && others[0] == others[1] && pivot_norm[0] == pivot_norm[1] &&
                           probe_remaining[0] == probe_remaining[1]);
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        assert (dirty[context_index][column] ||
                probe_norm[0][context_index][column] == probe_norm[1][context_index][column]);
      end
    end
  end

endmodule
