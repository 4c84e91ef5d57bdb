// Partition with free inputs, for the norm write monitor in its select unit.
module norm_proof_top (
  input logic         clk,
  input logic         core_rst_n,
  input logic         in_valid,
  input logic [196:0] in_data,
  input logic         out_ready
);

  sqrd_engine u_engine (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_ready       (),
    .in_data        (in_data),
    .out_valid      (),
    .out_ready      (out_ready),
    .out_data       (),
    .sts_norm_clamp (),
    .sts_rsqrt_sat  (),
    .sts_norm_tie   (),
    .sts_busy       (),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       ()
  );

endmodule
