// Scan shift through every chain of a stitched sqrd_engine netlist.
`timescale 1ns/1ps

module scan_shift_engine_tb;

  localparam int  CHAINS      = 4;
  localparam real PERIOD      = 10.0;  // shift clock
  localparam real SETUP       = 0.5;   // sample this long before a rising edge
  localparam int  EXTRA       = 16;
  localparam int  MAX_REPORTS = 20;

  // DUT
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic [196:0]      in_data = '0;
  logic              in_ready;
  logic              out_valid;
  logic [206:0]      out_data;
  logic              sts_norm_clamp;
  logic              sts_rsqrt_sat;
  logic              sts_norm_tie;
  logic              sts_busy;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sqrd_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .sts_norm_clamp (sts_norm_clamp),
    .sts_rsqrt_sat  (sts_rsqrt_sat),
    .sts_norm_tie   (sts_norm_tie),
    .sts_busy       (sts_busy),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LENGTHS
  // One line a chain: the number of flops and 1 where the chain inverts.
  int length [CHAINS];
  int inverted [CHAINS];

  task automatic load_chains();
    string path;
    int    file;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d", length[c], inverted[c]) != 2 || length[c] < 1) begin
        $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", path, c);
      end
    end
    $fclose(file);
  endtask

  // PATTERN
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];

  function automatic logic next_bit(int c);
    lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
    return lfsr[c][0];
  endfunction

  // SHIFT
  int faults = 0;
  int compared [CHAINS];
  int first_known [CHAINS];

  initial begin
    int cycles;
    logic expected;

    load_chains();
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1d87_2b41 + 32'h9e37_79b9 * c;
      compared[c] = 0;
      first_known[c] = -1;
      cycles = length[c] > cycles ? length[c] : cycles;
    end
    cycles = 2 * cycles + EXTRA;

    // Before rising edge t the output of a chain of n flops shows the bit sent before edge t - n.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = next_bit(c);
        sent[c].push_back(scan_in[c]);
      end
      #(PERIOD / 2 - SETUP);

      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
          first_known[c] = t;
        end
        if (t >= length[c]) begin
          expected = sent[c][t - length[c]] ^ inverted[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            faults++;
            if (faults <= MAX_REPORTS) begin
              $display("cycle %0d: scan_out[%0d] is %b, %b expected", t, c, scan_out[c], expected);
            end
          end
        end
      end

      #(SETUP);
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("FIGURE scan_chain_%0d_flops %0d", c, length[c]);
      $display("FIGURE scan_chain_%0d_bits_compared %0d", c, compared[c]);
      if (first_known[c] != length[c]) begin
        faults++;
        $display("scan_out[%0d] first known before edge %0d, %0d expected", c, first_known[c], length[c]);
      end
    end
    if (faults > 0) begin
      $fatal(1, "SCAN FAIL: %0d faults", faults);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
