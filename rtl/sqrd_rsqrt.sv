// Pipelined reciprocal square root of a running norm.
module sqrd_rsqrt
  import sqrd_pkg::*;
#(
  parameter int TAG_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [NORM_BITS-1:0]     in_norm,
  input  logic [TAG_WIDTH-1:0]     in_tag,
  output logic                     out_valid,
  output logic [MANTISSA_BITS-1:0] out_mantissa,
  output logic [EXPONENT_BITS-1:0] out_exponent,
  output logic                     out_saturated,
  output logic [TAG_WIDTH-1:0]     out_tag
);

  localparam int STAGES = 5;

  logic [STAGES-1:0]        valid;
  logic [TAG_WIDTH-1:0]     tag [STAGES];
  logic [EXPONENT_BITS-1:0] exponent [STAGES];
  logic [STAGES-1:0]        zero;

  // EXPONENT
  logic [EXPONENT_BITS-1:0] shift_pairs;
  logic [NORM_BITS-1:0]     norm_s1;

  always_comb begin
    shift_pairs = 4'd12;
    for (int pair = 0; pair < 13; pair++) begin
      if (in_norm[2*pair+1] || in_norm[2*pair]) begin
        shift_pairs = EXPONENT_BITS'(12 - pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    norm_s1 <= in_norm;
  end

  // NORMALIZE
  logic [NORM_BITS-1:0] normalized;
  logic [5:0]           index_s2;
  logic [9:0]           fraction_s2;

  assign normalized = norm_s1 << {exponent[0], 1'b0};

  always_ff @(posedge clk) begin
    if (normalized[25]) begin
      index_s2 <= {1'b1, normalized[24:20]};
      fraction_s2 <= normalized[19:10];
    end else begin
      index_s2 <= {1'b0, normalized[23:19]};
      fraction_s2 <= normalized[18:9];
    end
  end

  // TABLE
  logic [MANTISSA_BITS-1:0] base_s3;
  logic [9:0]               slope_s3;
  logic [9:0]               fraction_s3;
  logic [MANTISSA_BITS-1:0] base_table [64];
  logic [9:0]               slope_table [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_table
    assign base_table[entry] = rsqrt_base(entry);
    assign slope_table[entry] = rsqrt_slope(entry);
  end

  always_ff @(posedge clk) begin
    base_s3 <= base_table[index_s2];
    slope_s3 <= slope_table[index_s2];
    fraction_s3 <= fraction_s2;
  end

  // INTERPOLATE
  logic [MANTISSA_BITS-1:0] base_s4;
  logic [14:0]              step_high_s4;
  logic [14:0]              step_low_s4;

  always_ff @(posedge clk) begin
    base_s4 <= base_s3;
    step_high_s4 <= slope_s3 * fraction_s3[9:5];
    step_low_s4 <= slope_s3 * fraction_s3[4:0];
  end

  logic [19:0] step_rounded;

  assign step_rounded = (({step_high_s4, 5'd0} + {5'd0, step_low_s4}) + 20'd512) >> 10;

  always_ff @(posedge clk) begin
    if (zero[3]) begin
      out_mantissa <= MANTISSA_BITS'(1 << 15);
    end else begin
      out_mantissa <= base_s4 - step_rounded[MANTISSA_BITS-1:0];
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    exponent[0] <= shift_pairs;
    zero[0] <= in_norm == '0;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
      exponent[stage] <= exponent[stage-1];
      zero[stage] <= zero[stage-1];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];
  assign out_exponent = exponent[STAGES-1];
  assign out_saturated = zero[STAGES-1];

endmodule
