// Scales inner products and pivot norms by the reciprocal and downdates the running norms.
module sqrd_norm_update
  import sqrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // lane products at the end of the lane pipeline
  input  logic                     product_valid,
  input  logic                     product_last_half,
  input  logic signed [32:0]       product_re [LANES],
  input  logic signed [32:0]       product_im [LANES],
  input  logic                     product_context,
  input  logic [1:0]               product_step,
  input  logic [1:0]               product_slot,
  input  logic [1:0]               product_column,
  input  logic [1:0]               product_record,

  // pivot norm with its fresh reciprocal
  input  logic                     diagonal_valid,
  input  logic [NORM_BITS-1:0]     diagonal_norm,
  input  logic [MANTISSA_BITS-1:0] diagonal_mantissa,
  input  logic [EXPONENT_BITS-1:0] diagonal_exponent,
  input  logic [1:0]               diagonal_step,
  input  logic [1:0]               diagonal_record,

  // reciprocal of the current pivot of each context
  input  logic [MANTISSA_BITS-1:0] mantissa [2],
  input  logic [EXPONENT_BITS-1:0] exponent [2],
  input  logic [NORM_BITS-1:0]     running_norm [2][COLUMNS],

  output coefficient_t             coefficient [2][3],

  // R entries
  output logic                     r_valid,
  output logic                     r_diagonal,
  output logic [1:0]               r_record,
  output logic [1:0]               r_step,
  output logic [1:0]               r_slot,
  output coefficient_t             r_value,

  // running norm write
  output logic                     norm_valid,
  output logic                     norm_context,
  output logic [1:0]               norm_column,
  output logic [NORM_BITS-1:0]     norm_value,
  output logic                     norm_clamped,
  output logic [1:0]               norm_record
);

  // ACCUMULATE
  logic signed [34:0]       lane_sum_re;
  logic signed [34:0]       lane_sum_im;
  logic signed [34:0]       partial_re;
  logic signed [34:0]       partial_im;
  logic signed [34:0]       total_re;
  logic signed [34:0]       total_im;
  logic signed [PRODUCT_BITS-1:0] inner_re;
  logic signed [PRODUCT_BITS-1:0] inner_im;
  logic                     inner_ready;
  logic                     inner_valid;
  logic                     inner_context;
  logic [1:0]               inner_step;
  logic [1:0]               inner_slot;
  logic [1:0]               inner_column;
  logic [1:0]               inner_record;

  function automatic logic signed [PRODUCT_BITS-1:0] saturate_product(input logic signed [34:0] value);
    if (value > 35'sd67108863) begin
      return 27'sd67108863;
    end
    if (value < -35'sd67108864) begin
      return -27'sd67108864;
    end
    return value[PRODUCT_BITS-1:0];
  endfunction

  assign lane_sum_re = 35'(product_re[0]) + 35'(product_re[1]);
  assign lane_sum_im = 35'(product_im[0]) + 35'(product_im[1]);
  assign total_re = partial_re + lane_sum_re;
  assign total_im = partial_im + lane_sum_im;

  always_ff @(posedge clk) begin
    if (product_valid && !product_last_half) begin
      partial_re <= lane_sum_re;
      partial_im <= lane_sum_im;
    end
    if (product_valid && product_last_half) begin
      inner_re <= saturate_product(total_re);
      inner_im <= saturate_product(total_im);
      inner_context <= product_context;
      inner_step <= product_step;
      inner_slot <= product_slot;
      inner_column <= product_column;
      inner_record <= product_record;
    end
  end

  // The product waits one cycle in its register so that the multiplier slot matches the cycle table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_ready <= 1'b0;
      inner_valid <= 1'b0;
    end else begin
      inner_ready <= product_valid && product_last_half;
      inner_valid <= inner_ready;
    end
  end

  // SCALE, PARTIAL PRODUCTS
  logic                     scale_valid;
  logic signed [PRODUCT_BITS-1:0] value_re;
  logic signed [PRODUCT_BITS-1:0] value_im;
  logic [MANTISSA_BITS-1:0] value_mantissa;
  logic [EXPONENT_BITS-1:0] value_exponent;

  always_comb begin
    if (diagonal_valid) begin
      value_re = PRODUCT_BITS'(diagonal_norm);
      value_im = '0;
      value_mantissa = diagonal_mantissa;
      value_exponent = diagonal_exponent;
    end else begin
      value_re = inner_re;
      value_im = inner_im;
      value_mantissa = mantissa[inner_context];
      value_exponent = exponent[inner_context];
    end
  end

  assign scale_valid = diagonal_valid || inner_valid;

  logic                     valid_s2;
  logic                     diagonal_s2;
  logic signed [35:0]       high_re_s2;
  logic signed [35:0]       low_re_s2;
  logic signed [35:0]       high_im_s2;
  logic signed [35:0]       low_im_s2;
  logic [EXPONENT_BITS-1:0] exponent_s2;
  logic signed [44:0]       round_s2;
  logic                     context_s2;
  logic [1:0]               step_s2;
  logic [1:0]               slot_s2;
  logic [1:0]               column_s2;
  logic [1:0]               record_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_re_s2 <= value_re * $signed({1'b0, value_mantissa[15:8]});
    low_re_s2 <= value_re * $signed({1'b0, value_mantissa[7:0]});
    high_im_s2 <= value_im * $signed({1'b0, value_mantissa[15:8]});
    low_im_s2 <= value_im * $signed({1'b0, value_mantissa[7:0]});
    exponent_s2 <= value_exponent;
    round_s2 <= 45'sd1 <<< (5'd24 - 5'(value_exponent));
    diagonal_s2 <= diagonal_valid;
    context_s2 <= inner_context;
    step_s2 <= diagonal_valid ? diagonal_step : inner_step;
    slot_s2 <= inner_slot;
    column_s2 <= inner_column;
    record_s2 <= diagonal_valid ? diagonal_record : inner_record;
  end

  // SCALE, SUM
  logic                     valid_s3;
  logic                     diagonal_s3;
  logic signed [44:0]       scaled_re_s3;
  logic signed [44:0]       scaled_im_s3;
  logic [4:0]               shift_s3;
  logic                     context_s3;
  logic [1:0]               step_s3;
  logic [1:0]               slot_s3;
  logic [1:0]               column_s3;
  logic [1:0]               record_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  logic [4:0] shift_s2;

  assign shift_s2 = 5'd25 - 5'(exponent_s2);

  always_ff @(posedge clk) begin
    scaled_re_s3 <= (45'(high_re_s2) <<< 8) + 45'(low_re_s2) + round_s2;
    scaled_im_s3 <= (45'(high_im_s2) <<< 8) + 45'(low_im_s2) + round_s2;
    shift_s3 <= shift_s2;
    diagonal_s3 <= diagonal_s2;
    context_s3 <= context_s2;
    step_s3 <= step_s2;
    slot_s3 <= slot_s2;
    column_s3 <= column_s2;
    record_s3 <= record_s2;
  end

  // SCALE, ROUND
  function automatic logic signed [R_BITS-1:0] to_r(input logic signed [44:0] value,
                                                    input logic [4:0] shift);
    logic signed [44:0] shifted;
    shifted = value >>> shift;
    if (shifted > 45'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -45'sd32768) begin
      return -16'sd32768;
    end
    return shifted[R_BITS-1:0];
  endfunction

  coefficient_t r_s3;

  assign r_s3.re = to_r(scaled_re_s3, shift_s3);
  assign r_s3.im = to_r(scaled_im_s3, shift_s3);

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < 2; context_index++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (valid_s3 && !diagonal_s3 && context_s3 == context_index[0] && slot_s3 == slot[1:0]) begin
          coefficient[context_index][slot] <= r_s3;
        end
      end
    end
  end

  assign r_valid = valid_s3;
  assign r_diagonal = diagonal_s3;
  assign r_record = record_s3;
  assign r_step = step_s3;
  assign r_slot = slot_s3;
  assign r_value = r_s3;

  // NORM DOWNDATE, SQUARES
  logic                     valid_s4;
  logic                     context_s4;
  logic [1:0]               column_s4;
  logic [1:0]               record_s4;
  coefficient_t             r_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3 && !diagonal_s3;
    end
  end

  always_ff @(posedge clk) begin
    r_s4 <= r_s3;
    context_s4 <= context_s3;
    column_s4 <= column_s3;
    record_s4 <= record_s3;
  end

  logic                     valid_s5;
  logic                     context_s5;
  logic [1:0]               column_s5;
  logic [1:0]               record_s5;
  logic [31:0]              square_re_s5;
  logic [31:0]              square_im_s5;
  logic [NORM_BITS-1:0]     norm_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    square_re_s5 <= 32'(r_s4.re * r_s4.re);
    square_im_s5 <= 32'(r_s4.im * r_s4.im);
    norm_s5 <= running_norm[context_s4][column_s4];
    context_s5 <= context_s4;
    column_s5 <= column_s4;
    record_s5 <= record_s4;
  end

  // NORM DOWNDATE, CLAMP
  logic signed [34:0] remainder;

  assign remainder = $signed({5'd0, norm_s5, 4'd7}) - $signed({3'd0, square_re_s5}) - $signed({3'd0, square_im_s5});

  always_comb begin
    norm_valid = valid_s5;
    norm_context = context_s5;
    norm_column = column_s5;
    norm_record = record_s5;
    norm_clamped = remainder < 0;
    if (remainder < 0) begin
      norm_value = '0;
    end else begin
      norm_value = NORM_BITS'(remainder >>> 4);
    end
  end

endmodule
