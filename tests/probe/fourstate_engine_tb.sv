// Four-state reset check of sqrd_engine alone: no control output is unknown after reset.
`timescale 1ns/1ps

module fourstate_engine_tb;

  localparam real CORE_PERIOD  = 0.909;
  localparam real SETUP        = 0.05;   // sample and compare this long before a rising edge
  localparam int  RESET_CYCLES = 8;      // the specification's minimum
  localparam int  IDLE_CYCLES  = 300;
  localparam int  TONES        = 4;
  localparam int  TAIL_CYCLES  = 600;
  localparam int  SEND_CYCLES  = 2000;   // give up on beats not taken by then
  localparam int  MAX_REPORTS  = 20;

  // DUT
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [196:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [206:0] out_data;
  logic         sts_norm_clamp;
  logic         sts_rsqrt_sat;
  logic         sts_norm_tie;
  logic         sts_busy;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  sqrd_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .sts_norm_clamp (sts_norm_clamp),
    .sts_rsqrt_sat  (sts_rsqrt_sat),
    .sts_norm_tie   (sts_norm_tie),
    .sts_busy       (sts_busy),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // TEST VECTORS
  logic [191:0] tone_beats [4096];

  task automatic load_tones();
    string path;
    int    file;
    if (!$value$plusargs("tones=%s", path)) begin
      $fatal(1, "FOURSTATE FAIL: no +tones=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FOURSTATE FAIL: cannot read %s", path);
    end
    $fclose(file);
    for (int i = 0; i < 2 * TONES; i++) begin
      tone_beats[i] = 'x;
    end
    $readmemh(path, tone_beats);
    for (int i = 0; i < 2 * TONES; i++) begin
      if ($isunknown(tone_beats[i])) begin
        $fatal(1, "FOURSTATE FAIL: %s holds fewer than %0d beats", path, 2 * TONES);
      end
    end
  endtask

  // X CHECKS
  logic checking = 1'b0;
  int   faults = 0;
  int   checked = 0;
  int   out_beats = 0;

  task automatic report(string name, logic value);
    faults++;
    if (faults <= MAX_REPORTS) begin
      $display("%0.3f ns: %s is %b before a core_clk edge", $realtime, name, value);
    end
  endtask

  always begin
    @(negedge core_clk);
    #(CORE_PERIOD / 2 - SETUP);
    if (checking) begin
      checked++;
      if ($isunknown(in_ready)) report("in_ready", in_ready);
      if ($isunknown(out_valid)) report("out_valid", out_valid);
      if ($isunknown(sts_norm_clamp)) report("sts_norm_clamp", sts_norm_clamp);
      if ($isunknown(sts_rsqrt_sat)) report("sts_rsqrt_sat", sts_rsqrt_sat);
      if ($isunknown(sts_norm_tie)) report("sts_norm_tie", sts_norm_tie);
      if ($isunknown(sts_busy)) report("sts_busy", sts_busy);
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        out_beats++;
      end
    end
  end

  // INPUT BEATS
  // TONES tones at scale 2, the first one starting a block and the last one ending it.
  function automatic logic [196:0] input_beat(int index);
    logic [196:0] beat;
    int tone;
    tone = index / 2;
    beat = '0;
    beat[191:0] = tone_beats[index];
    beat[192] = index % 2 == 0;
    beat[193] = tone == 0;
    beat[194] = tone == TONES - 1;
    beat[196:195] = 2'd2;
    return beat;
  endfunction

  int beats_taken = 0;

  task automatic send_beats(int count);
    bit taken;
    int waited;
    waited = 0;
    while (beats_taken < count && waited < SEND_CYCLES) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_data = input_beat(beats_taken);
      #(CORE_PERIOD / 2 - SETUP);
      taken = in_ready === 1'b1;
      @(posedge core_clk);
      waited++;
      if (taken) begin
        beats_taken++;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // SEQUENCE
  initial begin
    load_tones();

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    core_rst_n = 1'b1;
    checking = 1'b1;

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // A few beats
    send_beats(2 * TONES);
    repeat (TAIL_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("FIGURE fourstate_cycles %0d", checked);
    $display("FIGURE fourstate_beats_in %0d", beats_taken);
    $display("FIGURE fourstate_beats_out %0d", out_beats);
    if (faults > 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d unknown control outputs after reset", faults);
    end
    if (beats_taken != 2 * TONES) begin
      $fatal(1, "FOURSTATE FAIL: %0d of %0d input beats taken", beats_taken, 2 * TONES);
    end
    if (out_beats != 3 * TONES) begin
      $fatal(1, "FOURSTATE FAIL: %0d result beats for %0d tones, %0d expected", out_beats, TONES, 3 * TONES);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
