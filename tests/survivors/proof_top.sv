// Design and mutant side by side on one clock, with the partition inputs free after a reset.
module proof_top (
  input  logic         reset_free,
  input  logic         in_valid_free,
  input  logic [196:0] in_data_free,
  input  logic         out_ready_free,
  output logic         differ
);

  // CLOCK AND INPUTS
  // Each solver step is half a core_clk cycle. Inputs change only with the rising edge, as
  // they would behind the top's port registers.
  logic         clk = 1'b0;
  logic [2:0]   reset_count = 3'd0;
  logic         reset_held = 1'b0;
  logic         in_valid_held = 1'b0;
  logic [196:0] in_data_held = '0;
  logic         out_ready_held = 1'b0;
  logic         core_rst_n;

  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      reset_held <= reset_free;
      in_valid_held <= in_valid_free;
      in_data_held <= in_data_free;
      out_ready_held <= out_ready_free;
      if (reset_count != 3'd7) begin
        reset_count <= reset_count + 3'd1;
      end
    end
  end

  // Four cycles of reset first, then the reset pin is free as well.
  assign core_rst_n = reset_count > 3'd4 && reset_held;

  // DESIGN AND MUTANT
  logic         gold_in_ready;
  logic         gate_in_ready;
  logic         gold_out_valid;
  logic         gate_out_valid;
  logic [206:0] gold_out_data;
  logic [206:0] gate_out_data;
  logic [3:0]   gold_status;
  logic [3:0]   gate_status;
  logic [3:0]   gold_scan;
  logic [3:0]   gate_scan;

  gold u_gold (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid_held),
    .in_ready       (gold_in_ready),
    .in_data        (in_data_held),
    .out_valid      (gold_out_valid),
    .out_ready      (out_ready_held),
    .out_data       (gold_out_data),
    .sts_norm_clamp (gold_status[0]),
    .sts_rsqrt_sat  (gold_status[1]),
    .sts_norm_tie   (gold_status[2]),
    .sts_busy       (gold_status[3]),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (gold_scan)
  );

  gate u_gate (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid_held),
    .in_ready       (gate_in_ready),
    .in_data        (in_data_held),
    .out_valid      (gate_out_valid),
    .out_ready      (out_ready_held),
    .out_data       (gate_out_data),
    .sts_norm_clamp (gate_status[0]),
    .sts_rsqrt_sat  (gate_status[1]),
    .sts_norm_tie   (gate_status[2]),
    .sts_busy       (gate_status[3]),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (gate_scan)
  );

  // Every output counts in every cycle, valid or not.
  assign differ = {gold_in_ready, gold_out_valid, gold_out_data, gold_status, gold_scan}
               != {gate_in_ready, gate_out_valid, gate_out_data, gate_status, gate_scan};

endmodule
