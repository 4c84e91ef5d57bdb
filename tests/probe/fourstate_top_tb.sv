// Four-state reset check of sqrd_top: no control output is unknown after reset.
`timescale 1ns/1ps

module fourstate_top_tb;

  localparam real CORE_PERIOD  = 0.909;
  localparam real EST_PERIOD   = 1.111;
  localparam real SETUP        = 0.05;   // sample and compare this long before a rising edge
  localparam int  RESET_CYCLES = 8;      // the specification's minimum, in cycles of each reset's own clock
  localparam int  IDLE_CYCLES  = 300;
  localparam int  TONES        = 4;
  localparam int  TAIL_CYCLES  = 600;
  localparam int  SEND_CYCLES  = 2000;   // give up on beats not taken by then
  localparam int  MAX_REPORTS  = 20;

  // DUT
  logic         core_clk = 1'b0;
  logic         est_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         est_rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [255:0] est_data = '0;
  logic         det_valid;
  logic         det_ready = 1'b1;
  logic [255:0] det_data;
  logic         sts_orphan_beat;
  logic         sts_bad_packet;
  logic         sts_block_error;
  logic         sts_resync;
  logic         sts_norm_clamp;
  logic         sts_rsqrt_sat;
  logic         sts_norm_tie;
  logic         sts_busy;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  sqrd_top dut (
    .core_clk        (core_clk),
    .est_clk         (est_clk),
    .core_rst_n      (core_rst_n),
    .est_rst_n       (est_rst_n),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_data        (est_data),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_data        (det_data),
    .sts_orphan_beat (sts_orphan_beat),
    .sts_bad_packet  (sts_bad_packet),
    .sts_block_error (sts_block_error),
    .sts_resync      (sts_resync),
    .sts_norm_clamp  (sts_norm_clamp),
    .sts_rsqrt_sat   (sts_rsqrt_sat),
    .sts_norm_tie    (sts_norm_tie),
    .sts_busy        (sts_busy),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // The estimator clock starts late so that its edges walk against the core clock.
  initial begin
    #0.37;
    forever #(EST_PERIOD / 2) est_clk = !est_clk;
  end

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
  // Each output is sampled just before the rising edge of its own clock.
  logic checking = 1'b0;
  int   faults = 0;
  int   core_checked = 0;
  int   est_checked = 0;

  task automatic report(string name, logic value, string clock);
    faults++;
    if (faults <= MAX_REPORTS) begin
      $display("%0.3f ns: %s is %b before a %s edge", $realtime, name, value, clock);
    end
  endtask

  always begin
    @(negedge core_clk);
    #(CORE_PERIOD / 2 - SETUP);
    if (checking) begin
      core_checked++;
      if ($isunknown(det_valid)) report("det_valid", det_valid, "core_clk");
      if ($isunknown(sts_orphan_beat)) report("sts_orphan_beat", sts_orphan_beat, "core_clk");
      if ($isunknown(sts_bad_packet)) report("sts_bad_packet", sts_bad_packet, "core_clk");
      if ($isunknown(sts_block_error)) report("sts_block_error", sts_block_error, "core_clk");
      if ($isunknown(sts_resync)) report("sts_resync", sts_resync, "core_clk");
      if ($isunknown(sts_norm_clamp)) report("sts_norm_clamp", sts_norm_clamp, "core_clk");
      if ($isunknown(sts_rsqrt_sat)) report("sts_rsqrt_sat", sts_rsqrt_sat, "core_clk");
      if ($isunknown(sts_norm_tie)) report("sts_norm_tie", sts_norm_tie, "core_clk");
      if ($isunknown(sts_busy)) report("sts_busy", sts_busy, "core_clk");
    end
  end

  always begin
    @(negedge est_clk);
    #(EST_PERIOD / 2 - SETUP);
    if (checking) begin
      est_checked++;
      if ($isunknown(est_ready)) report("est_ready", est_ready, "est_clk");
    end
  end

  // DETECTOR BEATS
  int det_beats = 0;

  always begin
    @(negedge core_clk);
    #(CORE_PERIOD / 2 - SETUP);
    if (checking && det_valid === 1'b1 && det_ready === 1'b1) begin
      det_beats++;
    end
  end

  // ESTIMATE BEATS
  // A configuration beat (scale 1, four tones a block) and then TONES tones,
  // the first one starting a block.
  function automatic logic [255:0] estimate_beat(int index);
    logic [255:0] beat;
    int tone;
    int half;
    if (index == 0) begin
      beat = '0;
      beat[255:252] = 4'd2;
      beat[18:16] = 3'd1;
      beat[9:0] = 10'(TONES);
      return beat;
    end
    tone = (index - 1) / 2;
    half = (index - 1) % 2;
    beat = '0;
    beat[255:252] = 4'd1;
    beat[251] = half == 0;
    beat[250] = half == 0 && tone == 0;
    beat[191:0] = tone_beats[index - 1];
    return beat;
  endfunction

  int beats_taken = 0;

  task automatic send_beats(int count);
    bit taken;
    int waited;
    waited = 0;
    while (beats_taken < count && waited < SEND_CYCLES) begin
      @(negedge est_clk);
      est_valid = 1'b1;
      est_data = estimate_beat(beats_taken);
      #(EST_PERIOD / 2 - SETUP);
      taken = est_ready === 1'b1;
      @(posedge est_clk);
      waited++;
      if (taken) begin
        beats_taken++;
      end
    end
    @(negedge est_clk);
    est_valid = 1'b0;
    est_data = '0;
  endtask

  // SEQUENCE
  initial begin
    load_tones();

    // Both resets from time zero, each for the minimum length of its own clock
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge est_clk);
        #(EST_PERIOD / 3);
        est_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // A few beats
    send_beats(1 + 2 * TONES);
    repeat (TAIL_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("FIGURE fourstate_core_cycles %0d", core_checked);
    $display("FIGURE fourstate_est_cycles %0d", est_checked);
    $display("FIGURE fourstate_beats_in %0d", beats_taken);
    $display("FIGURE fourstate_beats_out %0d", det_beats);
    if (faults > 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d unknown control outputs after reset", faults);
    end
    if (beats_taken != 1 + 2 * TONES) begin
      $fatal(1, "FOURSTATE FAIL: %0d of %0d estimate beats taken", beats_taken, 1 + 2 * TONES);
    end
    if (det_beats != 3 * TONES) begin
      $fatal(1, "FOURSTATE FAIL: %0d detector beats for %0d tones, %0d expected", det_beats, TONES, 3 * TONES);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
