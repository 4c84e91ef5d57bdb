// Minimum-norm column selection with the running norms of both tones in flight.
module sqrd_select
  import sqrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // starting norms of a new tone
  input  logic                 load_valid,
  input  logic                 load_context,
  input  logic [NORM_BITS-1:0] load_norm [COLUMNS],

  // norm downdate
  input  logic                 update_valid,
  input  logic                 update_context,
  input  logic [1:0]           update_column,
  input  logic [NORM_BITS-1:0] update_norm,

  // selection request
  input  logic                 request_valid,
  input  logic                 request_context,
  input  logic [1:0]           request_step,
  input  logic [1:0]           request_record,

  output logic [NORM_BITS-1:0] running_norm [2][COLUMNS],

  // result, two cycles after the request
  output logic                 result_valid,
  output logic                 result_context,
  output logic [1:0]           result_step,
  output logic [1:0]           result_record,
  output logic [1:0]           result_pivot,
  output logic [NORM_BITS-1:0] result_norm,
  output logic                 result_tie,
  output logic [1:0]           result_others [3],

  // per context: pivot and other columns of every step
  output logic [1:0]           order [2][COLUMNS],
  output logic [1:0]           others [2][3][3],
  output logic [NORM_BITS-1:0] pivot_norm [2]
);

  logic [COLUMNS-1:0] remaining [2];

  // RUNNING NORMS
  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < 2; context_index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (load_valid && load_context == context_index[0]) begin
          running_norm[context_index][column] <= load_norm[column];
        end else if (update_valid && update_context == context_index[0] && update_column == column[1:0]) begin
          running_norm[context_index][column] <= update_norm;
        end
      end
    end
  end

  // COMPARE
  logic                 valid_s2;
  logic                 context_s2;
  logic [1:0]           step_s2;
  logic [1:0]           record_s2;
  logic [COLUMNS-1:0]   mask_s2;
  logic [5:0]           less_equal_s2;
  logic [5:0]           equal_s2;
  logic [NORM_BITS-1:0] norm_value [COLUMNS];

  localparam logic [1:0] PAIR_LOW [6] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
  localparam logic [1:0] PAIR_HIGH [6] = '{2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      norm_value[column] = running_norm[request_context][column];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    context_s2 <= request_context;
    step_s2 <= request_step;
    record_s2 <= request_record;
    mask_s2 <= remaining[request_context];
    for (int pair = 0; pair < 6; pair++) begin
      less_equal_s2[pair] <= norm_value[PAIR_LOW[pair]] <= norm_value[PAIR_HIGH[pair]];
      equal_s2[pair] <= norm_value[PAIR_LOW[pair]] == norm_value[PAIR_HIGH[pair]];
    end
  end

  // PICK
  logic               beats [COLUMNS][COLUMNS];
  logic               same [COLUMNS][COLUMNS];
  logic [COLUMNS-1:0] winner;
  logic [1:0]         pivot;
  logic               tie;
  logic [COLUMNS-1:0] left_over;
  logic [1:0]         listed [3];
  logic [1:0]         count;

  always_comb begin
    for (int first = 0; first < COLUMNS; first++) begin
      for (int second = 0; second < COLUMNS; second++) begin
        beats[first][second] = 1'b1;
        same[first][second] = 1'b0;
      end
    end
    for (int pair = 0; pair < 6; pair++) begin
      beats[PAIR_LOW[pair]][PAIR_HIGH[pair]] = less_equal_s2[pair];
      beats[PAIR_HIGH[pair]][PAIR_LOW[pair]] = !less_equal_s2[pair];
      same[PAIR_LOW[pair]][PAIR_HIGH[pair]] = equal_s2[pair];
      same[PAIR_HIGH[pair]][PAIR_LOW[pair]] = equal_s2[pair];
    end

    winner = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      winner[column] = mask_s2[column];
      for (int other = 0; other < COLUMNS; other++) begin
        if (other != column && mask_s2[other] && !beats[column][other]) begin
          winner[column] = 1'b0;
        end
      end
    end

    pivot = '0;
    tie = 1'b0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (winner[column]) begin
        pivot = column[1:0];
      end
    end
    for (int other = 0; other < COLUMNS; other++) begin
      if (other[1:0] != pivot && mask_s2[other] && same[pivot][other]) begin
        tie = 1'b1;
      end
    end

    left_over = mask_s2 & ~(COLUMNS'(1) << pivot);
    for (int slot = 0; slot < 3; slot++) begin
      listed[slot] = '0;
    end
    count = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (left_over[column] && count != 2'd3) begin
        listed[count] = column[1:0];
        count = count + 2'd1;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    result_context <= context_s2;
    result_step <= step_s2;
    result_record <= record_s2;
    result_pivot <= pivot;
    result_norm <= running_norm[context_s2][pivot];
    result_tie <= tie;
    result_others <= listed;
  end

  // PER-CONTEXT STATE
  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < 2; context_index++) begin
      if (load_valid && load_context == context_index[0]) begin
        remaining[context_index] <= '1;
      end else if (valid_s2 && context_s2 == context_index[0]) begin
        remaining[context_index] <= left_over;
      end
      if (valid_s2 && context_s2 == context_index[0]) begin
        order[context_index][step_s2] <= pivot;
        pivot_norm[context_index] <= running_norm[context_index][pivot];
        if (step_s2 != 2'd3) begin
          others[context_index][step_s2] <= listed;
        end
      end
    end
  end

endmodule
