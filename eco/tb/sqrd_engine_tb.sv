// Self-checking testbench of one sqrd_engine partition against the reference model's vectors.
module sqrd_engine_tb;

  // LIMITS
  localparam int MAX_TONES      = 4096;
  localparam int PARTITIONS     = 8;
  localparam int TONE_CYCLES    = 32;      // start interval of a partition in steady state
  localparam int STEADY_SKIP    = 16;      // tones left out at each end of the rate measurement
  localparam int PULSE_SLACK    = 3;       // edges after a tone's first valid beat in which its pulse may show
  localparam int BUSY_SLACK     = 3;       // edges that sts_busy may lag a tone coming or going
  localparam int WHOLE_TONE_AGE = 200;     // cycles after which a finished tone must wait whole in the output buffer
  localparam int TRIGGER_WAIT   = 3000;    // cycles that a reset waits for its trigger before it gives up
  localparam int PROGRESS_LIMIT = 4000;    // cycles without a transfer while work is left
  localparam int RUN_LIMIT      = 400000;  // cycles
  localparam int DRAIN_CYCLES   = 300;

  // TYPES
  typedef struct packed {
    int         vector;
    logic [1:0] scale;
    logic       block_start;
    logic       block_end;
  } plan_t;

  typedef struct packed {
    plan_t      plan;
    int         serial;
    logic [2:0] flags;        // norm_clamp, rsqrt_sat, norm_tie
    logic [2:0] pulsed;
    bit         dropped;
    longint     taken_cycle;  // edge that took beat 1
    longint     window_end;   // last edge at which a pulse may still be the tone's
  } tone_t;

  // DUT
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [196:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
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
    .out_ready      (out_ready),
    .out_data       (out_data),
    .sts_norm_clamp (sts_norm_clamp),
    .sts_rsqrt_sat  (sts_rsqrt_sat),
    .sts_norm_tie   (sts_norm_tie),
    .sts_busy       (sts_busy),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  int          seed;
  string       seed_text;
  real         period;
  string       cases;
  int unsigned rng_state;

  // stream
  int  partition;
  int  tone_budget;
  bit  random_vectors;
  int  vector_span;             // vectors taken in turn when not random
  int  block_policy;            // 0 blocks of 512 with the scale in turn, 1 framing mix, 2 random
  int  cut_percent;             // blocks ended early by the next block start

  // source
  int  gap_percent;             // idle cycles before a tone
  int  gap_max;
  int  long_gap_permille;
  int  split_percent;           // idle cycles between beat 0 and beat 1
  int  split_max;
  bit  garbage;                 // in_data is random while in_valid is low
  int  stall_hold;              // cycles after a detector stall that beat 1 is still held back

  // sink
  int  ready_low_percent;
  int  stall_permille;
  int  stall_max;

  // resets
  int  reset_count;
  int  reset_length_min;
  int  reset_length_max;
  int  reset_spacing;

  // VECTORS
  logic [192:0] tone_mem    [2*MAX_TONES];  // bit 192 marks a line that the file did not fill
  logic [207:0] result_mem0 [3*MAX_TONES];
  logic [207:0] result_mem1 [3*MAX_TONES];
  logic [207:0] result_mem2 [3*MAX_TONES];
  logic [207:0] result_mem3 [3*MAX_TONES];
  int           vector_count;

  // STREAM STATE
  int         stream_tone;      // tones of the whole stream since the last core reset
  int         block_position;
  int         block_length;
  int         block_cut;        // position of the last tone of a block cut short, or -1
  logic [1:0] block_scale;
  int         block_number;
  int         next_vector;

  // SOURCE STATE
  plan_t  drive_plan;
  bit     drive_busy;
  int     drive_beat;
  int     idle_left;
  bit     first_after_reset;
  longint first_beat0_cycle;

  // SINK STATE
  int     stall_left;
  longint stall_end;
  int     whole_left;
  longint whole_first;          // first of three edges that must each take a beat
  int     whole_checks;

  // RESET STATE
  int     reset_phase;          // 0 running, 1 scatter and gather stopped, 2 partition in reset
  int     reset_kind;
  longint reset_due;
  longint reset_first_low;      // first edge that samples core_rst_n low
  longint reset_release;        // edge that drives core_rst_n high
  longint ready_edge;           // first edge that may take a beat after a reset
  int     resets_done;
  int     reset_kinds_seen [4];

  // SCOREBOARD
  tone_t        expect_q [$];
  tone_t        pulse_q  [$];
  bit           half_taken;
  plan_t        half_plan;
  longint       half_cycle;
  int           out_beat;
  longint       cycle;
  longint       last_in;
  longint       last_out;
  longint       last_reset;
  int           tone_serial;
  int           tones_in;
  int           tones_out;
  int           tones_dropped;
  int           pulse_cycles [3];
  int           framing_seen [4];
  int           scale_seen [4];
  int           vector_seen [MAX_TONES];
  bit [3:0]     vector_scales [MAX_TONES];
  longint       in_cycles  [$];
  longint       out_cycles [$];
  longint       latency_least;
  longint       latency_most;
  bit           hold_armed;
  int           busy_low_run;
  int           busy_drops;
  logic [206:0] hold_data;
  longint       power_up_done;
  bit           draining;
  bit           finished;

  // MESSAGES
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s at cycle %0d", test_name, reason, cycle);
      $finish;
    end
  endfunction

  function automatic string last_part(string text);
    for (int i = text.len() - 1; i >= 0; i--) begin
      if (text[i] == "/") return text.substr(i + 1, text.len() - 1);
    end
    return text;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return (rand32() % 1000) < permille;
  endfunction

  function automatic logic [196:0] random_beat();
    logic [223:0] word;
    for (int i = 0; i < 7; i++) word[32*i +: 32] = rand32();
    return word[196:0];
  endfunction

  // VECTORS
  function automatic logic [207:0] result_line(int scale, int line);
    case (scale)
      0:       return result_mem0[line];
      1:       return result_mem1[line];
      2:       return result_mem2[line];
      default: return result_mem3[line];
    endcase
  endfunction

  function automatic int filled_lines(int scale);
    int lines;
    lines = 0;
    while (lines < 3*MAX_TONES && result_line(scale, lines)[207:203] == 5'd0) lines++;
    return lines;
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < 2*MAX_TONES; i++) tone_mem[i] = {1'b1, 192'd0};
    for (int i = 0; i < 3*MAX_TONES; i++) begin
      result_mem0[i] = '1;
      result_mem1[i] = '1;
      result_mem2[i] = '1;
      result_mem3[i] = '1;
    end
    $readmemh({cases, "/tones.hex"}, tone_mem);
    $readmemh({cases, "/results_s0.hex"}, result_mem0);
    $readmemh({cases, "/results_s1.hex"}, result_mem1);
    $readmemh({cases, "/results_s2.hex"}, result_mem2);
    $readmemh({cases, "/results_s3.hex"}, result_mem3);

    vector_count = filled_lines(0)/3;
    if (vector_count < 64 || vector_count >= MAX_TONES) begin
      fail($sformatf("%s/results_s0.hex holds %0d tones", cases, vector_count));
    end
    for (int scale = 0; scale < 4; scale++) begin
      if (filled_lines(scale) != 3*vector_count) begin
        fail($sformatf("results_s%0d.hex holds %0d lines, not %0d", scale, filled_lines(scale), 3*vector_count));
      end
    end
    for (int i = 0; i < 2*MAX_TONES; i++) begin
      if (tone_mem[i][192] != (i >= 2*vector_count)) begin
        fail($sformatf("tones.hex does not hold two lines for each of the %0d tones", vector_count));
        break;
      end
    end

    // a tone's flags are the same on its three beats
    for (int scale = 0; scale < 4; scale++) begin
      for (int tone = 0; tone < vector_count; tone++) begin
        if (result_line(scale, 3*tone + 1)[202:200] != result_line(scale, 3*tone)[202:200] ||
            result_line(scale, 3*tone + 2)[202:200] != result_line(scale, 3*tone)[202:200]) begin
          fail($sformatf("results_s%0d.hex tone %0d has different flags on its beats", scale, tone));
        end
      end
    end
  endtask

  function automatic logic [196:0] input_beat(plan_t plan, int beat);
    return {plan.scale, plan.block_end, plan.block_start, beat == 0, tone_mem[2*plan.vector + beat][191:0]};
  endfunction

  function automatic logic [206:0] expected_beat(plan_t plan, int beat);
    logic [207:0] line;
    line = result_line(int'(plan.scale), 3*plan.vector + beat);
    return {beat[1:0], plan.block_start, plan.block_end, line[202:200], line[199:0]};
  endfunction

  // CLOCK
  task automatic run_clock();
    real high_ns;
    real low_ns;
    high_ns = $rtoi(period*500.0 + 0.5)/1000.0;
    low_ns = $rtoi(period*1000.0 + 0.5)/1000.0 - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  endtask

  // STREAM
  // The partition sees every eighth tone of the whole stream, so the blocks are framed on the
  // whole stream and only this partition's tones are kept.
  function automatic void new_block();
    block_position = 0;
    block_cut = -1;
    case (block_policy)
      0: begin
        block_length = 512;
        block_scale = block_number[1:0];
      end
      1: begin
        int choice;
        choice = rand_range(0, 9);
        case (choice)
          0, 1, 2, 3: block_length = rand_range(1, 3);
          4, 5: begin
            block_length = PARTITIONS*rand_range(1, 4);
            block_length += rand_range(-1, 1);
          end
          6, 7:       block_length = rand_range(1, 40);
          8:          block_length = rand_range(500, 512);
          default:    block_length = rand_range(1, 512);
        endcase
        block_scale = 2'(rand32());
      end
      default: begin
        if (chance(50)) block_length = rand_range(1, 24);
        else block_length = rand_range(1, 512);
        block_scale = 2'(rand32());
      end
    endcase
    if (chance(cut_percent) && block_length > 1) block_cut = rand_range(0, block_length - 2);
    block_number++;
  endfunction

  function automatic void restart_stream();
    stream_tone = 0;
    block_position = 0;
  endfunction

  function automatic plan_t next_plan();
    plan_t plan;
    bit    mine;
    forever begin
      if (block_position == 0) new_block();
      mine = (stream_tone % PARTITIONS) == partition;
      plan.block_start = (block_position == 0);
      plan.block_end = (block_position == block_length - 1);
      plan.scale = block_scale;
      stream_tone++;
      if (block_position == block_length - 1 || block_position == block_cut) block_position = 0;
      else block_position++;
      if (mine) break;
    end
    if (random_vectors) begin
      plan.vector = rand_range(0, vector_count - 1);
    end else begin
      plan.vector = next_vector;
      next_vector = (next_vector + 1) % vector_span;
    end
    return plan;
  endfunction

  // SCOREBOARD
  function automatic void take_input(logic [196:0] data);
    tone_t tone;
    last_in = cycle;
    if (data[192]) begin
      if (half_taken) fail("bench fault: beat 0 after beat 0");
      half_taken = 1;
      half_plan = drive_plan;
      half_cycle = cycle;
      return;
    end
    if (!half_taken) fail("bench fault: beat 1 without beat 0");
    half_taken = 0;

    // the partition takes a beat every second cycle while it has room
    if (first_after_reset && half_cycle == first_beat0_cycle && cycle != half_cycle + 2) begin
      fail($sformatf("beat 1 of the first tone after reset taken %0d cycles after beat 0", cycle - half_cycle));
    end
    first_after_reset = 0;

    tone = '0;
    tone.plan = half_plan;
    tone.serial = tone_serial++;
    tone.flags = result_line(int'(half_plan.scale), 3*half_plan.vector)[202:200];
    tone.taken_cycle = cycle;
    tone.window_end = -1;
    expect_q.push_back(tone);
    if (tone.flags != 3'd0) pulse_q.push_back(tone);
    tones_in++;
    in_cycles.push_back(cycle);
  endfunction

  function automatic void close_window(int serial, longint window_end);
    foreach (pulse_q[i]) begin
      if (pulse_q[i].serial == serial && pulse_q[i].window_end < 0) pulse_q[i].window_end = window_end;
    end
  endfunction

  function automatic void take_output(logic [206:0] data);
    logic [206:0] expected;
    tone_t        tone;
    last_out = cycle;
    if (expect_q.size() == 0) begin
      fail($sformatf("output beat with no tone in the partition: %h", data));
      return;
    end
    tone = expect_q[0];
    expected = expected_beat(tone.plan, out_beat);
    if (data !== expected) begin
      fail($sformatf("tone %0d (vector %0d, scale %0d, start %0d, end %0d) beat %0d: expected %h, seen %h",
                     tone.serial, tone.plan.vector, tone.plan.scale, tone.plan.block_start, tone.plan.block_end,
                     out_beat, expected, data));
      return;
    end
    if (out_beat == 0) begin
      out_cycles.push_back(cycle);
      if (latency_least < 0 || cycle - tone.taken_cycle < latency_least) latency_least = cycle - tone.taken_cycle;
      if (cycle - tone.taken_cycle > latency_most) latency_most = cycle - tone.taken_cycle;
    end
    if (out_beat == 2) begin
      framing_seen[{tone.plan.block_start, tone.plan.block_end}]++;
      scale_seen[tone.plan.scale]++;
      vector_seen[tone.plan.vector]++;
      vector_scales[tone.plan.vector][tone.plan.scale] = 1'b1;
      tones_out++;
      void'(expect_q.pop_front());
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endfunction

  // Every cycle of a pulse must fall in the window of a tone in flight with that flag.
  function automatic void check_pulses();
    logic [2:0] pulses;
    pulses = {sts_norm_clamp, sts_rsqrt_sat, sts_norm_tie};
    if ($isunknown(pulses)) begin
      fail("a status pulse is unknown");
      return;
    end
    for (int k = 0; k < 3; k++) begin
      bit cause;
      if (!pulses[k]) continue;
      pulse_cycles[k]++;
      cause = 0;
      foreach (pulse_q[i]) begin
        if (pulse_q[i].flags[k] && pulse_q[i].taken_cycle < cycle) begin
          pulse_q[i].pulsed[k] = 1'b1;
          cause = 1;
        end
      end
      if (!cause) fail($sformatf("%s high with no tone in flight that has the flag",
                                 k == 2 ? "sts_norm_clamp" : k == 1 ? "sts_rsqrt_sat" : "sts_norm_tie"));
    end

    // windows that have closed
    while (pulse_q.size() != 0 && pulse_q[0].window_end >= 0 && pulse_q[0].window_end < cycle) begin
      tone_t tone;
      tone = pulse_q.pop_front();
      if (!tone.dropped && tone.pulsed != tone.flags) begin
        fail($sformatf("tone %0d (vector %0d) has flags %b but pulsed %b", tone.serial, tone.plan.vector,
                       tone.flags, tone.pulsed));
      end
    end
  endfunction

  // The partition lets sts_busy fall for one cycle while a lone tone passes from its beat register
  // to its waiting register. Such drops are counted and printed, and a longer one fails.
  function automatic void check_busy();
    bit required;
    bit quiet;
    if ($isunknown(sts_busy)) begin
      fail("sts_busy is unknown");
      return;
    end
    required = 0;
    foreach (expect_q[i]) begin
      if (cycle - expect_q[i].taken_cycle >= BUSY_SLACK) required = 1;
    end
    quiet = expect_q.size() == 0 && !half_taken && cycle - last_in >= BUSY_SLACK &&
            cycle - last_out >= BUSY_SLACK && cycle - last_reset >= BUSY_SLACK;
    if (required && sts_busy !== 1'b1) begin
      if (busy_low_run != 0) fail("sts_busy is low for two cycles while the partition holds a tone");
      busy_low_run++;
      busy_drops++;
    end else begin
      busy_low_run = 0;
    end
    if (quiet && sts_busy !== 1'b0) fail("sts_busy is high with no tone in the partition");
  endfunction

  // RESETS
  function automatic void drop_all();
    foreach (expect_q[i]) begin
      close_window(expect_q[i].serial, cycle + PULSE_SLACK);
      foreach (pulse_q[j]) begin
        if (pulse_q[j].serial == expect_q[i].serial) pulse_q[j].dropped = 1;
      end
    end
    tones_dropped += expect_q.size();
    expect_q.delete();
    half_taken = 0;
    out_beat = 0;
    hold_armed = 0;
    first_after_reset = 0;
    last_reset = cycle;
  endfunction

  function automatic bit reset_trigger();
    if (reset_phase != 0 || resets_done >= reset_count || cycle < reset_due) return 0;
    if (cycle >= reset_due + TRIGGER_WAIT) return 1;
    case (reset_kind)
      0:       return 1;
      1:       return out_beat != 0;
      2:       return half_taken;
      default: return expect_q.size() >= 2;
    endcase
  endfunction

  // The top stops the scatter and gather stages one cycle before the partition's reset and
  // starts them one cycle before it ends, so no transfer is offered in the reset's first cycle.
  function automatic void step_reset();
    int length;
    if (reset_trigger()) begin
      length = rand_range(reset_length_min, reset_length_max);
      if (cycle < reset_due + TRIGGER_WAIT) reset_kinds_seen[reset_kind]++;
      reset_phase = 1;
      reset_first_low = cycle + 2;
      reset_release = cycle + 1 + length;
      ready_edge = cycle + 3 + length;
      drive_busy = 0;
      idle_left = 0;
      restart_stream();
      return;
    end
    if (reset_phase == 1 && cycle == reset_first_low - 1) begin
      core_rst_n <= 1'b0;
      reset_phase = 2;
    end
    if (reset_phase == 2 && cycle == reset_release) begin
      core_rst_n <= 1'b1;
    end
    if (reset_phase == 2 && cycle == ready_edge - 1) begin
      reset_phase = 0;
      if (ready_edge != power_up_done) begin
        resets_done++;
        reset_kind = (reset_kind + 1) % 4;
      end
      reset_due = cycle + rand_range(reset_spacing/2, reset_spacing);
    end
  endfunction

  // SOURCE
  function automatic void start_tone();
    drive_plan = next_plan();
    drive_busy = 1;
    drive_beat = 0;
    tone_budget--;
    idle_left = 0;
    if (chance(gap_percent)) idle_left = rand_range(1, gap_max);
    if (chance_permille(long_gap_permille)) idle_left = rand_range(100, 500);
  endfunction

  function automatic void drive_source(bit taken);
    bit offer_allowed;

    // the top's scatter offers again one cycle before the partition leaves reset
    offer_allowed = reset_phase == 0 || (reset_phase == 2 && cycle >= reset_release - 1 && cycle >= reset_first_low);
    if (!offer_allowed) begin
      in_valid <= 1'b0;
      if (garbage) in_data <= random_beat();
      return;
    end

    // a beat offered and not taken stays as it is
    if (in_valid && !taken) return;

    if (taken && drive_busy) begin
      if (drive_beat == 0) begin
        drive_beat = 1;
        if (chance(split_percent) && !first_after_reset) idle_left = rand_range(1, split_max);
      end else begin
        drive_busy = 0;
      end
    end
    if (!drive_busy && tone_budget > 0) begin
      start_tone();
      if (reset_phase == 2) idle_left = 0;
    end

    // beat 1 held back while beat 0 may wait behind a full partition
    if (drive_busy && drive_beat == 1 && stall_hold > 0 && (stall_left > 0 || cycle < stall_end + stall_hold)) begin
      in_valid <= 1'b0;
      if (garbage) in_data <= random_beat();
      return;
    end

    if (drive_busy && idle_left == 0) begin
      in_valid <= 1'b1;
      in_data <= input_beat(drive_plan, drive_beat);
      if (reset_phase == 2 && drive_beat == 0) begin
        first_after_reset = 1;
        first_beat0_cycle = ready_edge;
      end
      return;
    end
    if (idle_left > 0) idle_left--;
    in_valid <= 1'b0;
    if (garbage) in_data <= random_beat();
  endfunction

  // SINK
  function automatic void drive_sink();
    bit ready;
    if (reset_phase == 1 || (reset_phase == 2 && cycle < reset_release - 1)) begin
      out_ready <= 1'b0;
      stall_left = 0;
      whole_left = 0;
      return;
    end
    if (draining) begin
      out_ready <= 1'b1;
      return;
    end

    // after a long stall the head tone must stand whole in the output buffer
    if (whole_left > 0) begin
      whole_left--;
      out_ready <= 1'b1;
      return;
    end
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0 && expect_q.size() != 0 && out_beat == 0 &&
          cycle - expect_q[0].taken_cycle >= WHOLE_TONE_AGE && cycle - last_out >= WHOLE_TONE_AGE) begin
        whole_first = cycle + 1;
        whole_left = 2;
        whole_checks++;
      end
      if (stall_left == 0) stall_end = cycle;
      out_ready <= stall_left == 0;
      return;
    end
    if (chance_permille(stall_permille)) begin
      if (chance(50)) stall_left = rand_range(20, 100);
      else stall_left = rand_range(WHOLE_TONE_AGE, stall_max);
      out_ready <= 1'b0;
      return;
    end
    ready = !chance(ready_low_percent);
    out_ready <= ready;
  endfunction

  // PER EDGE
  always @(posedge core_clk) begin
    bit taken_in;
    bit taken_out;
    taken_in = 0;
    taken_out = 0;
    if (!finished) begin
      cycle++;
      if (cycle > RUN_LIMIT) fail("watchdog: the run took too long");

      // Outputs are judged from the edge after the power-up reset has acted.
      if (cycle > 1) begin
        taken_in = in_valid && in_ready === 1'b1;
        taken_out = out_valid === 1'b1 && out_ready;
        if ($isunknown({in_ready, out_valid})) fail("in_ready or out_valid is unknown");

        // ports while the partition is in reset
        if (cycle > reset_first_low && cycle < ready_edge) begin
          if (in_ready !== 1'b0) fail("in_ready is high while the partition is in reset");
          if (out_valid !== 1'b0) fail("out_valid is high while the partition is in reset");
        end
        if (cycle == ready_edge && in_ready !== 1'b1) fail("in_ready is low at the first edge after reset");
        if (cycle == last_in + 1 && in_ready !== 1'b0) fail("in_ready is high in the cycle after a beat was taken");

        // a waiting output beat holds
        if (hold_armed) begin
          if (out_valid !== 1'b1) fail("out_valid fell before its beat was taken");
          else if (out_data !== hold_data) fail($sformatf("out_data changed from %h to %h while waiting", hold_data, out_data));
        end
        hold_armed = out_valid === 1'b1 && !out_ready && core_rst_n;
        hold_data = out_data;

        if (cycle >= whole_first && cycle < whole_first + 3 && !taken_out) begin
          fail("the head tone did not leave in three cycles after a long stall");
        end

        // a tone's pulse window closes a few edges after its first valid beat
        if (out_valid === 1'b1 && out_beat == 0 && expect_q.size() != 0) close_window(expect_q[0].serial, cycle + PULSE_SLACK);

        if (taken_in) take_input(in_data);
        if (taken_out) take_output(out_data);
        if (cycle == reset_first_low) drop_all();
        if (cycle >= power_up_done) begin
          check_pulses();
          check_busy();
        end

        if ((expect_q.size() != 0 || drive_busy) && reset_phase == 0 &&
            cycle - last_in > PROGRESS_LIMIT && cycle - last_out > PROGRESS_LIMIT) begin
          fail("watchdog: no transfer for too long with work left");
        end
      end

      step_reset();
      drive_source(taken_in);
      drive_sink();
    end
  end

  // TESTS
  task automatic set_defaults();
    partition = seed % PARTITIONS;
    tone_budget = 300;
    random_vectors = 1;
    vector_span = vector_count;
    block_policy = 2;
    cut_percent = 0;
    gap_percent = 0;
    gap_max = 1;
    long_gap_permille = 0;
    split_percent = 0;
    split_max = 1;
    garbage = 1;
    stall_hold = 0;
    ready_low_percent = 0;
    stall_permille = 0;
    stall_max = WHOLE_TONE_AGE;
    reset_count = 0;
    reset_length_min = 7;
    reset_length_max = 7;
    reset_spacing = 1000;
  endtask

  task automatic configure();
    set_defaults();
    case (test_name)
      "workload": begin
        partition = 0;
        tone_budget = vector_count;
        random_vectors = 0;
        block_policy = 0;
        garbage = 0;
      end
      // The directed tones come first in the vectors, and each of the first 64 goes out at
      // every scale, one block of 512 tones a scale.
      "scales": begin
        partition = 0;
        vector_span = 64;
        tone_budget = 4*vector_span;
        random_vectors = 0;
        block_policy = 0;
        ready_low_percent = 20;
      end
      "source": begin
        tone_budget = 500;
        gap_percent = 30;
        gap_max = 40;
        long_gap_permille = 10;
        split_percent = 40;
        split_max = 30;
      end
      // A detector stall fills the partition, so beat 0 of the next tone waits in its beat
      // register. Beat 1 is held back until well after the stall, and in_data changes under the
      // waiting beat all that time.
      "beat_wait": begin
        tone_budget = 250;
        block_policy = 1;
        split_percent = 100;
        split_max = 24;
        stall_permille = 3;
        stall_max = 400;
        stall_hold = 150;
      end
      "sink": begin
        tone_budget = 400;
        ready_low_percent = 20 + 15*(seed % 3);
        stall_permille = 4;
        stall_max = 700;
        gap_percent = 10;
        gap_max = 20;
      end
      "reset", "short_reset": begin
        tone_budget = 600;
        reset_count = 24;
        reset_length_min = 7;
        reset_length_max = seed % 2 == 0 ? 7 : 30;
        reset_spacing = 500;
        gap_percent = 20;
        gap_max = 20;
        split_percent = 20;
        split_max = 8;
        ready_low_percent = 20;

        // The top holds a partition in reset for 7 cycles or more, and the partition is
        // meant to clear in one.
        if (test_name == "short_reset") begin
          reset_length_min = 1;
          reset_length_max = 6;
        end
      end
      "framing": begin
        tone_budget = 800;
        block_policy = 1;
        cut_percent = 20;
        gap_percent = 10;
        gap_max = 10;
        ready_low_percent = 10;
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // Each run must have reached the cases that it exists for.
  task automatic check_reached();
    if (test_name == "workload" || test_name == "scales" || test_name == "framing") begin
      for (int k = 0; k < 4; k++) begin
        if (scale_seen[k] == 0) fail($sformatf("no tone went out at scale %0d", k));
      end
    end
    if (test_name == "framing") begin
      for (int k = 0; k < 4; k++) begin
        if (framing_seen[k] == 0) fail($sformatf("no tone with block_start %0d and block_end %0d", k/2, k%2));
      end
    end
    if (test_name == "reset" || test_name == "short_reset") begin
      if (resets_done != reset_count) fail($sformatf("%0d of %0d resets done", resets_done, reset_count));
      for (int k = 0; k < 4; k++) begin
        if (reset_kinds_seen[k] == 0) fail($sformatf("no reset of kind %0d was triggered", k));
      end
    end
    if (test_name == "sink" && whole_checks == 0) fail("no long stall ended with a whole tone waiting");
    if (test_name == "scales") begin
      for (int v = 0; v < vector_span; v++) begin
        if (vector_scales[v] != 4'b1111) begin
          fail($sformatf("vector %0d went out at scales %b only", v, vector_scales[v]));
          break;
        end
      end
    end
    if (test_name == "workload") begin
      for (int v = 0; v < vector_count; v++) begin
        if (vector_seen[v] != 1) begin
          fail($sformatf("vector %0d went out %0d times", v, vector_seen[v]));
          break;
        end
      end
    end
  endtask

  task automatic measure_rate();
    longint least;
    longint most;
    real    mean;
    int     first;
    int     last;
    first = STEADY_SKIP;
    last = out_cycles.size() - 1 - STEADY_SKIP;
    if (last <= first || in_cycles.size() != out_cycles.size()) begin
      fail("too few tones to measure the rate");
      return;
    end
    least = out_cycles[first + 1] - out_cycles[first];
    most = least;
    for (int i = first + 1; i <= last; i++) begin
      longint out_gap;
      longint in_gap;
      out_gap = out_cycles[i] - out_cycles[i - 1];
      in_gap = in_cycles[i] - in_cycles[i - 1];
      if (out_gap < least) least = out_gap;
      if (out_gap > most) most = out_gap;
      if (out_gap != TONE_CYCLES || in_gap != TONE_CYCLES) begin
        fail($sformatf("tone %0d taken %0d and sent %0d cycles after the one before, not %0d",
                       i, in_gap, out_gap, TONE_CYCLES));
      end
    end
    mean = real'(out_cycles[last] - out_cycles[first])/(last - first);
    $display("run %s: tones %0d to %0d sent %0.2f cycles apart (least %0d, most %0d), %0.1f decompositions per us in the partition",
             test_name, first, last, mean, least, most, 1000.0/(mean*period));
    $display("FIGURE tone_cycles %0.2f", mean);
  endtask

  initial begin
    cycle = 0;
    last_in = 0;
    last_out = 0;
    last_reset = 0;
    latency_least = -1;
    latency_most = 0;
    block_number = 0;
    next_vector = 0;
    resets_done = 0;
    reset_phase = 0;
    reset_kind = 0;
    reset_first_low = -10;
    reset_release = -10;
    ready_edge = -10;
    tone_serial = 0;
    out_beat = 0;
    finished = 0;
    whole_first = -10;
    stall_end = -1000;
    busy_low_run = 0;
    busy_drops = 0;
    draining = 0;
    restart_stream();

    // A wrapper may pass every plusarg as a path, so only the last part of the name and seed counts.
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_name = last_part(test_name);
    if ($value$plusargs("seed=%s", seed_text)) seed = last_part(seed_text).atoi();
    else seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    rng_state = 32'h9e3779b9 ^ (seed*32'h01000193);
    if (rng_state == 0) rng_state = 1;
    load_vectors();
    configure();
    $display("run %s: seed %0d, partition %0d, %0d vectors from %s", test_name, seed, partition, vector_count, cases);

    // power-up reset, with the first beat offered as the top would after it
    begin
      int length;
      length = rand_range(8, 12);
      reset_first_low = 1;
      reset_release = length;
      ready_edge = length + 2;
      power_up_done = ready_edge;
      reset_phase = 2;
    end

    fork
      run_clock();
    join_none

    do begin
      @(posedge core_clk);
    end while (!(tone_budget == 0 && !drive_busy && expect_q.size() == 0 && !half_taken && reset_phase == 0));
    draining = 1;
    repeat (DRAIN_CYCLES) begin
      @(posedge core_clk);
      if (out_valid !== 1'b0) fail("out_valid is high after every tone went out");
    end
    if (pulse_q.size() != 0) fail($sformatf("%0d flagged tones never came out", pulse_q.size()));
    if (test_name == "workload") measure_rate();
    check_reached();
    $display("run %s: %0d tones in, %0d out, %0d dropped by %0d resets, %0d whole-tone checks, sts_busy low for one cycle %0d times with a tone held",
             test_name, tones_in, tones_out, tones_dropped, resets_done, whole_checks, busy_drops);
    $display("run %s: pulse cycles clamp %0d sat %0d tie %0d, latency from beat 1 taken to beat 0 sent %0d to %0d cycles",
             test_name, pulse_cycles[2], pulse_cycles[1], pulse_cycles[0], latency_least, latency_most);
    $display("run %s: tones by block_start and block_end %0d %0d %0d %0d, by scale %0d %0d %0d %0d",
             test_name, framing_seen[0], framing_seen[1], framing_seen[2], framing_seen[3],
             scale_seen[0], scale_seen[1], scale_seen[2], scale_seen[3]);
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
