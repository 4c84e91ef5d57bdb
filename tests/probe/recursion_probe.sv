// Recursion probe: cycles from a norm update to the next selection of the same tone.
`timescale 1ns/1ps

module recursion_probe;

  localparam real PERIOD       = 0.909;
  localparam real SETUP        = 0.05;
  localparam int  LIMIT        = 16;     // the specification's recursion bound
  localparam int  MAX_TONES    = 4096;
  localparam int  RESET_CYCLES = 8;
  localparam int  MAX_REPORTS  = 20;

  // DUT
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [196:0] in_data = '0;
  logic         out_valid;
  logic [206:0] out_data;
  logic         sts_norm_clamp;
  logic         sts_rsqrt_sat;
  logic         sts_norm_tie;
  logic         sts_busy;
  logic [3:0]   scan_out;

  sqrd_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .sts_norm_clamp (sts_norm_clamp),
    .sts_rsqrt_sat  (sts_rsqrt_sat),
    .sts_norm_tie   (sts_norm_tie),
    .sts_busy       (sts_busy),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) core_clk = !core_clk;

  // TEST VECTORS
  logic [191:0] tone_beats [2 * MAX_TONES];
  int           tones;

  task automatic load_tones();
    string path;
    int    file;
    if (!$value$plusargs("tones=%s", path)) begin
      $fatal(1, "RECURSION FAIL: no +tones=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "RECURSION FAIL: cannot read %s", path);
    end
    $fclose(file);
    for (int i = 0; i < 2 * MAX_TONES; i++) begin
      tone_beats[i] = 'x;
    end
    $readmemh(path, tone_beats);
    tones = 0;
    while (tones < MAX_TONES && !$isunknown(tone_beats[2 * tones]) && !$isunknown(tone_beats[2 * tones + 1])) begin
      tones++;
    end
    if (tones < 16) begin
      $fatal(1, "RECURSION FAIL: %s holds %0d tones, too few for a sustained run", path, tones);
    end
  endtask

  // EVENTS
  // Tones are told apart by their record in the scheduler. A selection
  // answers the norm updates of its tone that came in earlier cycles, so
  // results are taken before updates within a cycle.
  int  cycle = 0;
  int  waiting_since [4];
  int  longest = -1;
  int  longest_step [4] = '{-1, -1, -1, -1};
  int  answered = 0;
  int  selections = 0;
  int  updates = 0;
  int  unanswered = 0;
  int  over = 0;
  int  starts = 0;
  int  last_start = -1;
  int  longest_start_gap = 0;
  int  results = 0;

  initial begin
    for (int record = 0; record < 4; record++) begin
      waiting_since[record] = -1;
    end
  end

  always begin
    int span;
    int record;

    @(negedge core_clk);
    #(PERIOD / 2 - SETUP);

    if (core_rst_n) begin
      if (dut.u_select.result_valid === 1'b1) begin
        record = dut.u_select.result_record;
        selections++;
        if (waiting_since[record] >= 0) begin
          span = cycle - waiting_since[record];
          answered++;
          if (span > longest) begin
            longest = span;
          end
          if (span > longest_step[dut.u_select.result_step]) begin
            longest_step[dut.u_select.result_step] = span;
          end
          if (span > LIMIT) begin
            over++;
            if (over <= MAX_REPORTS) begin
              $display("cycle %0d: selection of record %0d step %0d comes %0d cycles after its norm update",
                       cycle, record, dut.u_select.result_step, span);
            end
          end
          waiting_since[record] = -1;
        end
      end

      if (dut.u_norm_update.norm_valid === 1'b1) begin
        record = dut.u_norm_update.norm_record;
        updates++;
        if (waiting_since[record] < 0) begin
          waiting_since[record] = cycle;
        end
      end

      if (dut.u_scheduler.start_valid === 1'b1) begin
        record = dut.u_scheduler.start_record;
        if (waiting_since[record] >= 0) begin
          unanswered++;
          waiting_since[record] = -1;
        end
        if (last_start >= 0 && starts < tones - 1 && cycle - last_start > longest_start_gap) begin
          longest_start_gap = cycle - last_start;
        end
        last_start = cycle;
        starts++;
      end

      if (out_valid === 1'b1) begin
        results++;
      end
    end

    @(posedge core_clk);
    cycle++;
  end

  // INPUT BEATS
  function automatic logic [196:0] input_beat(int index);
    logic [196:0] beat;
    int tone;
    tone = index / 2;
    beat = '0;
    beat[191:0] = tone_beats[index];
    beat[192] = index % 2 == 0;
    beat[193] = tone % 512 == 0;
    beat[194] = tone % 512 == 511 || tone == tones - 1;
    beat[196:195] = 2'd2;
    return beat;
  endfunction

  // SEQUENCE
  // Tones are offered back to back with the result side always ready.
  initial begin
    int taken;
    int deadline;

    load_tones();
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD / 3);
    core_rst_n = 1'b1;

    taken = 0;
    deadline = 64 * tones + 2000;
    while (taken < 2 * tones && cycle < deadline) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_data = input_beat(taken);
      #(PERIOD / 2 - SETUP);
      if (in_ready === 1'b1) begin
        taken++;
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    in_valid = 1'b0;

    deadline = cycle + 4000;
    while (results < 3 * tones && cycle < deadline) begin
      @(posedge core_clk);
    end

    $display("FIGURE recursion_tones %0d", tones);
    $display("FIGURE recursion_selections %0d", selections);
    $display("FIGURE recursion_norm_updates %0d", updates);
    $display("FIGURE recursion_longest_start_gap %0d", longest_start_gap);
    for (int step = 1; step < 4; step++) begin
      $display("FIGURE recursion_cycles_step%0d %0d", step, longest_step[step]);
    end
    $display("recursion_cycles %0d", longest);
    if (longest > LIMIT) begin
      $fatal(1, "RECURSION FAIL: %0d cycles from a norm update to the next selection, above %0d", longest, LIMIT);
    end
    if (taken != 2 * tones || results != 3 * tones) begin
      $fatal(1, "RECURSION FAIL: %0d input beats taken and %0d result beats for %0d tones", taken, results, tones);
    end
    if (selections != 4 * tones || answered == 0) begin
      $fatal(1, "RECURSION FAIL: %0d selections and %0d measured spans for %0d tones", selections, answered, tones);
    end
    if (unanswered != 0) begin
      $fatal(1, "RECURSION FAIL: %0d norm updates were never followed by a selection of their tone", unanswered);
    end
    $display("RECURSION PASS");
    $finish;
  end

endmodule
