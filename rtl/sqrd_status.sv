// Status outputs, with the partition flags merged along the spine.
module sqrd_status (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic [3:0] column_reset,

  input  logic       parser_orphan_beat,
  input  logic       parser_bad_packet,
  input  logic       parser_block_error,
  input  logic       parser_resync,
  input  logic       parser_busy,

  input  logic [3:0] scatter_busy,
  input  logic [3:0] gather_busy,
  input  logic [7:0] engine_norm_clamp,
  input  logic [7:0] engine_rsqrt_sat,
  input  logic [7:0] engine_norm_tie,
  input  logic [7:0] engine_busy,

  output logic       sts_orphan_beat,
  output logic       sts_bad_packet,
  output logic       sts_block_error,
  output logic       sts_resync,
  output logic       sts_norm_clamp,
  output logic       sts_rsqrt_sat,
  output logic       sts_norm_tie,
  output logic       sts_busy
);

  // PARSER FLAGS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_orphan_beat <= 1'b0;
      sts_bad_packet <= 1'b0;
      sts_block_error <= 1'b0;
      sts_resync <= 1'b1;
    end else begin
      sts_orphan_beat <= parser_orphan_beat;
      sts_bad_packet <= parser_bad_packet;
      sts_block_error <= parser_block_error;
      sts_resync <= parser_resync;
    end
  end

  // COLUMN FLAGS
  // Bits are norm_clamp, rsqrt_sat, norm_tie and busy. Column c waits c
  // cycles before it joins the chain, so that flags raised in one cycle
  // leave in one cycle and give a single pulse.
  logic [3:0] column_flags [4];
  logic [3:0] chain [4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [3:0] local_flags;
    logic [3:0] delayed [c+1];

    assign local_flags[0] = engine_norm_clamp[c] || engine_norm_clamp[c+4];
    assign local_flags[1] = engine_rsqrt_sat[c] || engine_rsqrt_sat[c+4];
    assign local_flags[2] = engine_norm_tie[c] || engine_norm_tie[c+4];
    assign local_flags[3] = engine_busy[c] || engine_busy[c+4] || scatter_busy[c] || gather_busy[c] || (c == 0 && parser_busy);

    always_ff @(posedge core_clk) begin
      if (column_reset[c]) begin
        for (int i = 0; i <= c; i++) begin
          delayed[i] <= '0;
        end
      end else begin
        delayed[0] <= local_flags;
        for (int i = 1; i <= c; i++) begin
          delayed[i] <= delayed[i-1];
        end
      end
    end

    assign column_flags[c] = delayed[c];
  end

  always_ff @(posedge core_clk) begin
    if (column_reset[0]) begin
      chain[0] <= '0;
    end else begin
      chain[0] <= column_flags[0];
    end
  end

  for (genvar c = 1; c < 4; c++) begin : g_chain
    always_ff @(posedge core_clk) begin
      if (column_reset[c]) begin
        chain[c] <= '0;
      end else begin
        chain[c] <= chain[c-1] | column_flags[c];
      end
    end
  end

  assign sts_norm_clamp = chain[3][0];
  assign sts_rsqrt_sat = chain[3][1];
  assign sts_norm_tie = chain[3][2];
  assign sts_busy = chain[3][3];

endmodule
