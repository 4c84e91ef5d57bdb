// One complex multiply-accumulate lane: inner product term, normalization or column update.
module sqrd_lane
  import sqrd_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  lane_op_e                 in_op,
  input  entry_t                   in_pivot,       // pivot entry, or q entry for an update
  input  entry_t                   in_column,      // column entry
  input  coefficient_t             in_coefficient,
  input  logic [MANTISSA_BITS-1:0] in_mantissa,
  input  logic [EXPONENT_BITS-1:0] in_exponent,
  input  logic [TAG_WIDTH-1:0]     in_tag,
  output lane_op_e                 out_op,
  output logic [TAG_WIDTH-1:0]     out_tag,
  output entry_t                   out_entry,
  output logic signed [32:0]       out_product_re,
  output logic signed [32:0]       out_product_im
);

  localparam int X_BITS = 15;
  localparam int Y_BITS = 17;

  // OPERANDS
  lane_op_e                    op_s1;
  logic signed [X_BITS-1:0]    x_s1 [4];
  logic signed [Y_BITS-1:0]    y_s1 [4];
  entry_t                      addend_s1;
  logic [EXPONENT_BITS-1:0]    exponent_s1;
  logic [TAG_WIDTH-1:0]        tag_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_s1 <= OP_IDLE;
    end else begin
      op_s1 <= in_op;
    end
  end

  always_ff @(posedge clk) begin
    addend_s1 <= in_column;
    exponent_s1 <= in_exponent;
    tag_s1 <= in_tag;
    case (in_op)
      OP_INNER: begin
        // conj(pivot) * column
        x_s1[0] <= X_BITS'(in_pivot.re);
        y_s1[0] <= Y_BITS'(in_column.re);
        x_s1[1] <= X_BITS'(in_pivot.im);
        y_s1[1] <= Y_BITS'(in_column.im);
        x_s1[2] <= X_BITS'(in_pivot.re);
        y_s1[2] <= Y_BITS'(in_column.im);
        x_s1[3] <= X_BITS'(in_pivot.im);
        y_s1[3] <= Y_BITS'(in_column.re);
      end
      OP_UPDATE: begin
        // coefficient * q
        x_s1[0] <= X_BITS'(in_pivot.re);
        y_s1[0] <= Y_BITS'(in_coefficient.re);
        x_s1[1] <= X_BITS'(in_pivot.im);
        y_s1[1] <= Y_BITS'(in_coefficient.im);
        x_s1[2] <= X_BITS'(in_pivot.im);
        y_s1[2] <= Y_BITS'(in_coefficient.re);
        x_s1[3] <= X_BITS'(in_pivot.re);
        y_s1[3] <= Y_BITS'(in_coefficient.im);
      end
      default: begin
        // pivot * reciprocal
        x_s1[0] <= X_BITS'(in_pivot.re);
        y_s1[0] <= Y_BITS'({1'b0, in_mantissa});
        x_s1[1] <= '0;
        y_s1[1] <= '0;
        x_s1[2] <= X_BITS'(in_pivot.im);
        y_s1[2] <= Y_BITS'({1'b0, in_mantissa});
        x_s1[3] <= '0;
        y_s1[3] <= '0;
      end
    endcase
  end

  // PARTIAL PRODUCTS
  lane_op_e                 op_s2;
  logic signed [23:0]       high_s2 [4];
  logic signed [24:0]       low_s2 [4];
  entry_t                   addend_s2;
  logic [EXPONENT_BITS-1:0] exponent_s2;
  logic [TAG_WIDTH-1:0]     tag_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_s2 <= OP_IDLE;
    end else begin
      op_s2 <= op_s1;
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 4; term++) begin
      high_s2[term] <= x_s1[term] * $signed(y_s1[term][16:9]);
      low_s2[term] <= x_s1[term] * $signed({1'b0, y_s1[term][8:0]});
    end
    addend_s2 <= addend_s1;
    exponent_s2 <= exponent_s1;
    tag_s2 <= tag_s1;
  end

  // PRODUCT SUMS
  logic signed [34:0]       term_value [4];
  logic signed [34:0]       addend_re;
  logic signed [34:0]       addend_im;
  logic signed [34:0]       round_constant;
  logic [3:0]               shift_s2;
  lane_op_e                 op_s3;
  logic signed [34:0]       sum_re_s3;
  logic signed [34:0]       sum_im_s3;
  logic [3:0]               shift_s3;
  logic [TAG_WIDTH-1:0]     tag_s3;

  always_comb begin
    for (int term = 0; term < 4; term++) begin
      term_value[term] = (35'(high_s2[term]) <<< 9) + 35'(low_s2[term]);
    end
    addend_re = 35'(addend_s2.re) <<< 14;
    addend_im = 35'(addend_s2.im) <<< 14;
    shift_s2 = 4'd15 - exponent_s2;
    round_constant = 35'sd1 <<< (shift_s2 - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_s3 <= OP_IDLE;
    end else begin
      op_s3 <= op_s2;
    end
  end

  // Rounding constants and the update addend join the product sum here to keep the last stage short.
  always_ff @(posedge clk) begin
    case (op_s2)
      OP_UPDATE: begin
        sum_re_s3 <= addend_re - term_value[0] + term_value[1] + 35'sd8192;
        sum_im_s3 <= addend_im - term_value[2] - term_value[3] + 35'sd8192;
        shift_s3 <= 4'd14;
      end
      OP_NORMALIZE: begin
        sum_re_s3 <= term_value[0] + round_constant;
        sum_im_s3 <= term_value[2] + round_constant;
        shift_s3 <= shift_s2;
      end
      default: begin
        sum_re_s3 <= term_value[0] + term_value[1];
        sum_im_s3 <= term_value[2] - term_value[3];
        shift_s3 <= '0;
      end
    endcase
    tag_s3 <= tag_s2;
  end

  // RESULT
  function automatic logic signed [ENTRY_BITS-1:0] saturate_entry(input logic signed [34:0] value);
    if (value > 35'sd8191) begin
      return 14'sd8191;
    end
    if (value < -35'sd8192) begin
      return -14'sd8192;
    end
    return value[ENTRY_BITS-1:0];
  endfunction

  assign out_entry.re = saturate_entry(sum_re_s3 >>> shift_s3);
  assign out_entry.im = saturate_entry(sum_im_s3 >>> shift_s3);

  assign out_op = op_s3;
  assign out_tag = tag_s3;
  assign out_product_re = 33'(sum_re_s3);
  assign out_product_im = 33'(sum_im_s3);

endmodule
