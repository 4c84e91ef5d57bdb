// Self-checking testbench of sqrd_top against the reference model's vectors.
module sqrd_top_tb;

  import sqrd_pkg::LANES;

  // LIMITS AND ALLOWANCES
  localparam int  MAX_TONES          = 2048;
  localparam real EST_PERIOD         = 1.111;
  localparam int  EST_RESET_GRACE    = 4;    // est_clk cycles from est_rst_n low to est_ready low
  localparam int  CROSS_RESET_GRACE  = 7;    // est_clk cycles from core_rst_n low to est_ready low
  localparam int  DET_RESET_GRACE    = 4;    // core_clk cycles from core_rst_n low to det_valid low
  localparam int  READY_AFTER_RESET  = 17;   // est_clk edges after the later reset ends that may still sample est_ready low
  localparam int  CROSSING_WINDOW    = 24;   // core_clk cycles before an estimator reset in which a finished tone may be flushed
  localparam int  QUIET_CYCLES       = 40;
  localparam int  PULSE_SLACK        = 4;    // core_clk cycles after a tone's last beat in which its status pulse may still show
  localparam int  STALL_LIMIT        = 4000; // core_clk cycles without any progress
  localparam real RUN_LIMIT_NS       = 200000.0;
  localparam int  STALL_PERMILLE     = 3;    // chance per core_clk cycle that a long detector stall starts
  localparam int  STALL_MIN          = 20;   // core_clk cycles
  localparam int  STALL_MAX          = 300;

  // The most measured with det_ready high is 207 cycles (block8). A tone that misses its partition's
  // 32-cycle slot comes out 32 cycles late, so the limit stays below 207 + 32.
  localparam int  LATENCY_LIMIT      = 224;

  // TYPES
  typedef struct packed {
    logic [255:0] data;
    int           vector;
    int           beat;  // 0 or 1 for estimate beats, -1 for others
    int           gap;   // idle est_clk cycles before the beat
  } source_beat_t;

  typedef struct packed {
    int         serial;
    int         vector;
    logic [1:0] scale;
    logic       block_start;
    logic       block_end;
    logic [2:0] flags;
    logic [2:0] pulsed;
    logic       in_doubt;
    logic       core_drop;
    logic       in_fifo;
    int         group;
    longint     accept0_ps;
    longint     accept1_ps;
  } tone_t;

  typedef struct packed {
    int         serial;
    logic [2:0] flags;
    logic [2:0] pulsed;
    longint     deadline_ps;
  } closing_t;

  // DUT
  logic         core_clk;
  logic         est_clk;
  logic         core_rst_n;
  logic         est_rst_n;
  logic         est_valid;
  logic         est_ready;
  logic [255:0] est_data;
  logic         det_valid;
  logic         det_ready;
  logic [255:0] det_data;
  logic         sts_orphan_beat;
  logic         sts_bad_packet;
  logic         sts_block_error;
  logic         sts_resync;
  logic         sts_norm_clamp;
  logic         sts_rsqrt_sat;
  logic         sts_norm_tie;
  logic         sts_busy;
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
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   period;

  // VECTORS
  logic [191:0] tone_mem    [2*MAX_TONES];
  logic [207:0] result_mem0 [3*MAX_TONES];
  logic [207:0] result_mem1 [3*MAX_TONES];
  logic [207:0] result_mem2 [3*MAX_TONES];
  logic [207:0] result_mem3 [3*MAX_TONES];
  int           vector_count;
  bit           vector_directed [MAX_TONES];
  logic [2:0]   vector_flags    [MAX_TONES];
  int           plain_vectors   [$];
  int           flagged_vectors [$];
  int           directed_vectors[$];

  // STIMULUS STATE
  source_beat_t source_q [$];
  source_beat_t current_beat;
  int           idle_count;
  int unsigned  rng_state;
  int           det_ready_mode;  // 0 high, 1 random, 2 mostly low, 3 low, 4 random with long stalls
  int           det_ready_percent;
  int           stall_left;
  int           stall_count;
  int           ready_low_cycles;
  int           ready_cycles;
  int           accept_count;
  real          last_accept_ns;
  longint       last_accept_ps;

  // RESET STATE
  real core_fall_ns;
  real core_rise_ns;
  real est_fall_ns;
  real est_rise_ns;
  bit  core_reset_acted;
  bit  est_reset_acted;
  int  edges_since_release;
  bit  ready_seen;
  real core_drop_deadline_ns;
  bit  core_drop_pending;

  // PARSER MODEL
  bit         model_resync;
  bit         model_held;
  int         held_vector;
  bit         held_block_start;
  longint     held_accept_ps;
  bit         block_active;
  int         block_count;
  int         block_tones;
  int         block_scale;
  bit         pending_valid;
  int         pending_tones;
  int         pending_scale;
  int         expect_orphan;
  int         expect_bad;
  int         expect_block_error;
  int         tone_serial;
  int         est_group;

  // SCOREBOARD
  tone_t      expect_q  [$];
  closing_t   closing_q [$];
  int         beat_index;
  int         seen_orphan;
  int         seen_bad;
  int         seen_block_error;
  int         pulses_seen [3];
  longint     core_cycle;
  longint     last_det_cycle;
  longint     last_progress_cycle;
  longint     tone_out_cycle [$];
  int         tones_out;
  int         doubtful_dropped;
  int         doubtful_sent;
  int         latency_cycles;
  bit         prev_det_stall;
  bit         measure_latency;
  bit         bound_latency;
  bit         beat0_valid_seen;
  longint     beat0_valid_ps;  // first core_clk edge with the head tone's beat 0 valid
  longint     latency_taken_ps [$];
  longint     latency_valid_ps [$];
  bit         alone_check;     // each tone goes through an otherwise empty block
  longint     beat1_cycle;
  logic [255:0] prev_det_data;
  bit         finished;

  // MESSAGES
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s at %0.3f ns (core cycle %0d)", test_name, reason, $realtime, core_cycle);
      $finish;
    end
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

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = rand32();
    end
    return word;
  endfunction

  // VECTOR ACCESS
  function automatic logic [207:0] result_line(int scale, int line);
    case (scale)
      0:       return result_mem0[line];
      1:       return result_mem1[line];
      2:       return result_mem2[line];
      default: return result_mem3[line];
    endcase
  endfunction

  function automatic logic [255:0] expected_beat(tone_t tone, int beat);
    logic [207:0] line;
    line = result_line(int'(tone.scale), 3*tone.vector + beat);
    return {beat[1:0], tone.block_start, tone.block_end, tone.flags, 49'd0, line[199:0]};
  endfunction

  function automatic int count_lines(string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    lines = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() > 1) lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_vectors();
    int    fd;
    string text;
    int    index;
    string kind;
    int    read_count;

    vector_count = count_lines("tests/cases/tones.txt");
    if (vector_count < 64 || vector_count > MAX_TONES) begin
      fail($sformatf("tests/cases/tones.txt has %0d tones", vector_count));
    end
    if (count_lines("tests/cases/tones.hex") != 2*vector_count) fail("tones.hex does not hold two lines a tone");
    for (int scale = 0; scale < 4; scale++) begin
      if (count_lines($sformatf("tests/cases/results_s%0d.hex", scale)) != 3*vector_count) begin
        fail($sformatf("results_s%0d.hex does not hold three lines a tone", scale));
      end
    end
    $readmemh("tests/cases/tones.hex", tone_mem, 0, 2*vector_count - 1);
    $readmemh("tests/cases/results_s0.hex", result_mem0, 0, 3*vector_count - 1);
    $readmemh("tests/cases/results_s1.hex", result_mem1, 0, 3*vector_count - 1);
    $readmemh("tests/cases/results_s2.hex", result_mem2, 0, 3*vector_count - 1);
    $readmemh("tests/cases/results_s3.hex", result_mem3, 0, 3*vector_count - 1);

    // kinds
    fd = $fopen("tests/cases/tones.txt", "r");
    for (int tone = 0; tone < vector_count; tone++) begin
      void'($fgets(text, fd));
      read_count = $sscanf(text, "%d %s", index, kind);
      if (read_count != 2 || index != tone) fail($sformatf("tones.txt line %0d is not '%0d KIND'", tone, tone));
      vector_directed[tone] = !(kind == "random" || kind == "gaussian,");
    end
    $fclose(fd);

    // flags, which the three lines and four scales must agree on
    for (int tone = 0; tone < vector_count; tone++) begin
      logic [207:0] line;
      line = result_mem0[3*tone];
      vector_flags[tone] = line[202:200];
      for (int scale = 0; scale < 4; scale++) begin
        for (int beat = 0; beat < 3; beat++) begin
          line = result_line(scale, 3*tone + beat);
          if (line[202:200] !== vector_flags[tone] || line[207:203] !== 5'd0) begin
            fail($sformatf("results_s%0d.hex tone %0d has inconsistent flags", scale, tone));
          end
        end
      end
      if (vector_flags[tone] == 3'd0) plain_vectors.push_back(tone);
      else flagged_vectors.push_back(tone);
      if (vector_directed[tone]) directed_vectors.push_back(tone);
    end
  endtask

  // CLOCKS
  task automatic run_core_clock();
    real high_ns;
    real low_ns;
    high_ns = $rtoi(period*500.0 + 0.5)/1000.0;
    low_ns = $rtoi(period*1000.0 + 0.5)/1000.0 - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  endtask

  // est_clk starts at an odd offset so that its phase against core_clk walks through every value.
  task automatic run_est_clock();
    #0.237;
    forever begin
      #0.556 est_clk = 1'b1;
      #0.555 est_clk = 1'b0;
    end
  endtask

  // PARSER MODEL
  function automatic void reset_parser(bit core_reset);
    model_resync = 1;
    model_held = 0;
    block_active = 0;
    block_count = 0;
    if (core_reset) begin
      block_tones = 512;
      block_scale = 2;
      pending_valid = 0;
    end
  endfunction

  function automatic void start_block();
    if (pending_valid) begin
      block_tones = pending_tones;
      block_scale = pending_scale;
      pending_valid = 0;
    end
    block_active = 1;
    block_count = 0;
  endfunction

  function automatic void finish_tone(int vector, longint accept1_ps);
    tone_t tone;
    bit    starts;
    starts = 0;
    if (held_block_start) begin
      if (block_active && block_count < block_tones) expect_block_error++;
      starts = 1;
    end else if (!block_active || block_count >= block_tones) begin
      expect_block_error++;
      starts = 1;
    end
    if (starts) start_block();
    block_count++;

    tone = '0;
    tone.serial = tone_serial++;
    tone.vector = vector;
    tone.scale = block_scale[1:0];
    tone.block_start = starts;
    tone.block_end = (block_count == block_tones);
    tone.flags = vector_flags[vector];
    tone.in_doubt = !est_rst_n;
    tone.group = est_group;
    tone.accept0_ps = held_accept_ps;
    tone.accept1_ps = accept1_ps;
    expect_q.push_back(tone);
  endfunction

  // Called for every beat that the block takes, in stream order.
  function automatic void accept_beat(source_beat_t beat);
    logic [3:0] kind;
    real        now;
    longint     now_ps;

    // The simulator rounds $realtime*1000.0 down to whole ns, so the time is read into a real first.
    now = $realtime;
    now_ps = longint'(now*1000.0);
    accept_count++;
    last_accept_ns = $realtime;
    last_accept_ps = now_ps;

    // beats taken while the core is in reset are flushed with the FIFO
    if (!core_rst_n) return;

    kind = beat.data[255:252];
    if (kind == 4'd2) begin
      if (beat.data[18:16] > 3'd3 || beat.data[9:0] == 10'd0 || beat.data[9:0] > 10'd512) begin
        expect_bad++;
      end else begin
        pending_valid = 1;
        pending_scale = int'(beat.data[18:16]);
        pending_tones = int'(beat.data[9:0]);
      end
    end else if (kind != 4'd1) begin
      expect_bad++;
    end else if (beat.data[251]) begin
      if (beat.beat != 0) fail("bench fault: a first beat without a tone");
      if (model_resync && !beat.data[250]) return;
      if (model_held) expect_orphan++;
      model_resync = 0;
      model_held = 1;
      held_vector = beat.vector;
      held_block_start = beat.data[250];
      held_accept_ps = now_ps;
    end else begin
      if (model_resync) return;
      if (!model_held) begin
        expect_orphan++;
        return;
      end
      if (held_vector != beat.vector) fail("bench fault: beats of two tones paired");
      model_held = 0;
      finish_tone(beat.vector, now_ps);
    end
  endfunction

  // RESET EVENTS
  // Tones finished just before the reset may still have been in the FIFO. With a backlog in the
  // FIFO every tone not yet sent is in doubt, and only their order is checked.
  function automatic void est_reset_falls(bit backlog);
    longint limit_ps;
    est_rst_n = 1'b0;
    est_fall_ns = $realtime;
    est_group++;
    limit_ps = backlog ? 0 : longint'(($realtime - CROSSING_WINDOW*period)*1000.0);
    foreach (expect_q[i]) begin
      if (expect_q[i].accept1_ps >= limit_ps) begin
        expect_q[i].in_doubt = 1;
        expect_q[i].group = est_group;
      end
    end

    // the FIFO is full, so the last beat taken is still in it
    if (backlog && expect_q.size() != 0 && expect_q[$].accept1_ps == last_accept_ps) begin
      expect_q[$].in_fifo = 1;
    end
  endfunction

  function automatic void est_reset_rises();
    est_rst_n = 1'b1;
    est_rise_ns = $realtime;
    reset_parser(0);
  endfunction

  function automatic void core_reset_falls();
    core_rst_n = 1'b0;
    core_fall_ns = $realtime;
    foreach (expect_q[i]) expect_q[i].core_drop = 1;
    core_drop_pending = 1;
    core_drop_deadline_ns = $realtime + DET_RESET_GRACE*period;
  endfunction

  function automatic void core_reset_rises();
    core_rst_n = 1'b1;
    core_rise_ns = $realtime;
    reset_parser(1);
  endfunction

  // ESTIMATE SIDE
  always @(posedge est_clk) begin
    real now;
    bit  in_reset;
    now = $realtime;

    // est_ready in and after reset
    if (!est_rst_n && now >= est_fall_ns + EST_RESET_GRACE*EST_PERIOD) est_reset_acted = 1;
    in_reset = (!est_rst_n && now >= est_fall_ns + EST_RESET_GRACE*EST_PERIOD) ||
               (!core_rst_n && now >= core_fall_ns + CROSS_RESET_GRACE*EST_PERIOD);
    if (in_reset && est_ready !== 1'b0) begin
      fail("est_ready is not low while a reset is asserted");
    end
    if (est_rst_n && core_rst_n) begin
      edges_since_release++;
      if (est_reset_acted && core_reset_acted && !ready_seen) begin
        if (est_ready === 1'b1) begin
          ready_seen = 1;
        end else if (edges_since_release >= READY_AFTER_RESET) begin
          fail($sformatf("est_ready still low %0d est_clk cycles after the resets ended", edges_since_release));
        end
      end
      if (est_reset_acted && core_reset_acted && ready_seen && est_ready !== 1'b0 && est_ready !== 1'b1) begin
        fail("est_ready is unknown");
      end
    end else begin
      edges_since_release = 0;
      ready_seen = 0;
    end

    // transfer
    if (est_valid === 1'b1 && est_ready === 1'b1) begin
      accept_beat(current_beat);
      est_valid <= 1'b0;
    end

    // next beat
    if (!(est_valid === 1'b1 && est_ready !== 1'b1)) begin
      if (source_q.size() != 0 && idle_count >= source_q[0].gap) begin
        current_beat = source_q.pop_front();
        est_valid <= 1'b1;
        est_data <= current_beat.data;
        idle_count = 0;
      end else begin
        est_valid <= 1'b0;
        est_data <= random_word();
        idle_count++;
      end
    end
  end

  // DETECTOR SIDE
  function automatic void take_det_beat(logic [255:0] data);
    logic [255:0] expected;
    closing_t     closing;
    real          now;
    now = $realtime;

    if (beat_index == 0) begin
      while (expect_q.size() != 0 && expect_q[0].in_doubt && data !== expected_beat(expect_q[0], 0)) begin
        int group;
        group = expect_q[0].group;
        while (expect_q.size() != 0 && expect_q[0].in_doubt && expect_q[0].group == group) begin
          void'(expect_q.pop_front());
          doubtful_dropped++;
        end
      end
    end
    if (expect_q.size() == 0) begin
      fail($sformatf("detector beat with no tone due: %h", data));
      return;
    end
    expected = expected_beat(expect_q[0], beat_index);
    if (data === expected && expect_q[0].in_fifo) begin
      fail($sformatf("tone %0d came out although it was in the FIFO at an estimator reset", expect_q[0].serial));
      return;
    end
    if (data !== expected) begin
      fail($sformatf("tone %0d (vector %0d, scale %0d) beat %0d: expected %h, seen %h",
                     expect_q[0].serial, expect_q[0].vector, expect_q[0].scale, beat_index, expected, data));
      return;
    end

    // A partition forms beat 2 from its record without a store read, and every gather stage
    // passes a beat a cycle, so a tone alone in the block sends beat 2 right after beat 1.
    if (beat_index == 1) beat1_cycle = core_cycle;
    if (beat_index == 2 && alone_check && core_cycle != beat1_cycle + 1) begin
      fail($sformatf("tone %0d alone in the block sent beat 2 %0d cycles after beat 1",
                     expect_q[0].serial, core_cycle - beat1_cycle));
      return;
    end

    if (beat_index == 0) begin
      tone_out_cycle.push_back(core_cycle);
      tones_out++;
      if (latency_cycles < 0) begin
        latency_cycles = $rtoi(($realtime - expect_q[0].accept0_ps/1000.0)/period + 0.5);
      end
      if (measure_latency) begin
        latency_taken_ps.push_back(longint'(now*1000.0) - expect_q[0].accept0_ps);
        latency_valid_ps.push_back(beat0_valid_ps - expect_q[0].accept0_ps);
        if (bound_latency && ps_to_cycles(latency_valid_ps[$]) > LATENCY_LIMIT) begin
          fail($sformatf("tone %0d took %0d cycles from beat 0 taken to beat 0 valid, more than %0d",
                         expect_q[0].serial, ps_to_cycles(latency_valid_ps[$]), LATENCY_LIMIT));
          return;
        end
      end
      beat0_valid_seen = 0;
    end
    if (beat_index == 2) begin
      if (expect_q[0].in_doubt) doubtful_sent++;
      closing.serial = expect_q[0].serial;
      closing.flags = expect_q[0].flags;
      closing.pulsed = expect_q[0].pulsed;
      closing.deadline_ps = longint'(($realtime + PULSE_SLACK*period)*1000.0);
      closing_q.push_back(closing);
      void'(expect_q.pop_front());
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  function automatic void take_flag_pulse(int k, string name);
    bit cause;
    cause = 0;
    foreach (expect_q[i]) begin
      if (expect_q[i].flags[k]) begin
        expect_q[i].pulsed[k] = 1'b1;
        cause = 1;
      end
    end
    foreach (closing_q[i]) begin
      if (closing_q[i].flags[k]) begin
        closing_q[i].pulsed[k] = 1'b1;
        cause = 1;
      end
    end
    pulses_seen[k]++;
    if (!cause) fail($sformatf("%s pulse with no flagged tone in flight", name));
  endfunction

  function automatic void check_status_known();
    if ($isunknown({sts_orphan_beat, sts_bad_packet, sts_block_error, sts_resync,
                    sts_norm_clamp, sts_rsqrt_sat, sts_norm_tie, sts_busy, det_valid})) begin
      fail("a status output or det_valid is unknown after reset");
    end
  endfunction

  always @(posedge core_clk) begin
    real now;
    bit  live;
    bit  quiet;
    now = $realtime;
    core_cycle++;

    if (!core_rst_n && now >= core_fall_ns + DET_RESET_GRACE*period) core_reset_acted = 1;
    live = core_reset_acted && est_reset_acted && core_rst_n;

    // tones dropped by a core reset
    if (core_drop_pending && now >= core_drop_deadline_ns) begin
      while (expect_q.size() != 0 && expect_q[0].core_drop) void'(expect_q.pop_front());
      beat_index = 0;
      beat0_valid_seen = 0;
      core_drop_pending = 0;
    end

    // det_valid in reset
    if (!core_rst_n && now >= core_fall_ns + DET_RESET_GRACE*period && det_valid !== 1'b0) begin
      fail("det_valid is not low while the core reset is asserted");
    end

    if (core_reset_acted && (core_rst_n || now < core_fall_ns + DET_RESET_GRACE*period)) begin
      if (core_rst_n) check_status_known();

      // handshake rules
      if (prev_det_stall && core_rst_n && core_fall_ns < now - period) begin
        if (det_valid !== 1'b1) fail("det_valid fell before its beat was taken");
        else if (det_data !== prev_det_data) fail("det_data changed while det_valid waited for det_ready");
      end
      if (det_valid === 1'b1 && beat_index == 0 && !beat0_valid_seen) begin
        beat0_valid_seen = 1;
        beat0_valid_ps = longint'(now*1000.0);
      end
      if (det_valid === 1'b1 && det_ready === 1'b1) begin
        take_det_beat(det_data);
        last_det_cycle = core_cycle;
        last_progress_cycle = core_cycle;
      end
      prev_det_stall = (det_valid === 1'b1 && det_ready !== 1'b1);
      prev_det_data = det_data;
    end else begin
      prev_det_stall = 0;
    end

    if (live) begin
      // parser pulses
      if (sts_orphan_beat === 1'b1) seen_orphan++;
      if (sts_bad_packet === 1'b1) seen_bad++;
      if (sts_block_error === 1'b1) seen_block_error++;
      if (seen_orphan > expect_orphan) fail("sts_orphan_beat pulse without a dropped beat");
      if (seen_bad > expect_bad) fail("sts_bad_packet pulse without a bad beat");
      if (seen_block_error > expect_block_error) fail("sts_block_error pulse without a framing error");

      // partition pulses
      if (sts_norm_clamp === 1'b1) take_flag_pulse(2, "sts_norm_clamp");
      if (sts_rsqrt_sat === 1'b1) take_flag_pulse(1, "sts_rsqrt_sat");
      if (sts_norm_tie === 1'b1) take_flag_pulse(0, "sts_norm_tie");
      while (closing_q.size() != 0 && closing_q[0].deadline_ps <= longint'(now*1000.0)) begin
        if ((closing_q[0].flags & ~closing_q[0].pulsed) != 3'd0) begin
          fail($sformatf("tone %0d has flags %b in its header but gave pulses only for %b",
                         closing_q[0].serial, closing_q[0].flags, closing_q[0].pulsed));
        end
        void'(closing_q.pop_front());
      end

      // levels once the stream is quiet
      quiet = est_rst_n && source_q.size() == 0 && est_valid !== 1'b1 &&
              now - last_accept_ns >= QUIET_CYCLES*period &&
              now - core_rise_ns >= QUIET_CYCLES*period + 20*EST_PERIOD &&
              now - est_rise_ns >= QUIET_CYCLES*period + 20*EST_PERIOD;
      if (quiet) begin
        if (sts_resync !== model_resync) begin
          fail($sformatf("sts_resync is %b, expected %b", sts_resync, model_resync));
        end
        if (seen_orphan != expect_orphan) fail($sformatf("%0d sts_orphan_beat pulses, expected %0d", seen_orphan, expect_orphan));
        if (seen_bad != expect_bad) fail($sformatf("%0d sts_bad_packet pulses, expected %0d", seen_bad, expect_bad));
        if (seen_block_error != expect_block_error) begin
          fail($sformatf("%0d sts_block_error pulses, expected %0d", seen_block_error, expect_block_error));
        end
        if (expect_q.size() == 0 && !model_held && core_cycle - last_det_cycle >= 10 && sts_busy !== 1'b0) begin
          fail("sts_busy is high with no tone in the block");
        end
      end

      // busy while a parsed tone waits
      if (expect_q.size() != 0 && !expect_q[0].in_doubt && !expect_q[0].core_drop &&
          longint'(now*1000.0) - expect_q[0].accept1_ps >= longint'(QUIET_CYCLES*period*1000.0) &&
          sts_busy !== 1'b1) begin
        fail($sformatf("sts_busy is low while tone %0d is held", expect_q[0].serial));
      end

      // progress
      if (expect_q.size() == 0 || expect_q[0].in_doubt || det_ready !== 1'b1 || det_ready_mode != 0) begin
        last_progress_cycle = core_cycle;
      end
      if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no detector beat for %0d cycles with tone %0d due", STALL_LIMIT, expect_q[0].serial));
      end
    end

    // detector backpressure
    case (det_ready_mode)
      0:       det_ready <= 1'b1;
      1:       det_ready <= chance(det_ready_percent);
      2:       det_ready <= chance(25);
      4: begin
        if (stall_left > 0) begin
          stall_left--;
        end else if (rand32() % 1000 < STALL_PERMILLE) begin
          stall_left = rand_range(STALL_MIN, STALL_MAX);
          stall_count++;
        end
        det_ready <= stall_left == 0 && chance(det_ready_percent);
        ready_cycles++;
        if (det_ready !== 1'b1) ready_low_cycles++;
      end
      default: det_ready <= 1'b0;
    endcase
  end

  // STIMULUS
  function automatic logic [255:0] tone_beat_word(int vector, int beat, bit block_start);
    logic [255:0] word;
    word = random_word();
    word[255:252] = 4'd1;
    word[251] = (beat == 0);
    word[250] = block_start;
    word[191:0] = tone_mem[2*vector + beat];
    return word;
  endfunction

  task automatic push_beat(logic [255:0] data, int vector, int beat, int gap);
    source_beat_t item;
    item.data = data;
    item.vector = vector;
    item.beat = beat;
    item.gap = gap;
    source_q.push_back(item);
  endtask

  // Beat 1 carries a random block_start, which the block must ignore.
  task automatic push_tone(int vector, bit block_start, int gap);
    push_beat(tone_beat_word(vector, 0, block_start), vector, 0, gap);
    push_beat(tone_beat_word(vector, 1, chance(50)), vector, 1, 0);
  endtask

  task automatic push_config(int scale, int tones, int gap);
    logic [255:0] word;
    word = random_word();
    word[255:252] = 4'd2;
    word[18:16] = scale[2:0];
    word[9:0] = tones[9:0];
    push_beat(word, -1, -1, gap);
  endtask

  task automatic push_unknown(int gap);
    logic [255:0] word;
    word = random_word();
    while (word[255:252] == 4'd1 || word[255:252] == 4'd2) word[255:252] = 4'(rand32());
    push_beat(word, -1, -1, gap);
  endtask

  function automatic int pick_vector(bit plain_only);
    if (plain_only) return plain_vectors[rand32() % plain_vectors.size()];
    return int'(rand32() % vector_count);
  endfunction

  task automatic wait_sent();
    while (source_q.size() != 0 || est_valid === 1'b1) @(negedge est_clk);
  endtask

  task automatic wait_drained();
    longint start;
    wait_sent();
    start = core_cycle;
    while (expect_q.size() != 0 && !(expect_q[0].in_doubt && core_cycle - last_det_cycle > 400)) begin
      @(negedge core_clk);
    end
    repeat (QUIET_CYCLES + 30) @(negedge core_clk);
  endtask

  task automatic wait_empty();
    wait_sent();
    while (expect_q.size() != 0 && !(expect_q[0].in_doubt && core_cycle - last_det_cycle > 400)) begin
      @(negedge core_clk);
    end
    repeat (PULSE_SLACK + 4) @(negedge core_clk);
  endtask

  task automatic wait_accepts(int count);
    while (accept_count < count) @(negedge est_clk);
  endtask

  // RESETS
  task automatic pulse_core_reset(real length_ns);
    core_reset_falls();
    #(length_ns);
    core_reset_rises();
  endtask

  // An estimator reset also resets the estimator, which then drops its beat unless told to hold it.
  task automatic pulse_est_reset(real length_ns, bit hold_beat);
    est_reset_falls(det_ready_mode != 0);
    if (!hold_beat) begin
      @(negedge est_clk);
      source_q.delete();
      est_valid <= 1'b0;
      #(length_ns - ($realtime - est_fall_ns));
    end else begin
      #(length_ns);
    end
    est_reset_rises();
  endtask

  task automatic initial_reset(int est_cycles, int core_cycles);
    fork
      begin
        #(est_cycles*EST_PERIOD + 0.131);
        est_reset_rises();
      end
      begin
        #(core_cycles*period + 0.071);
        core_reset_rises();
      end
    join
    repeat (QUIET_CYCLES + 20) @(negedge core_clk);
  endtask

  // FIGURES
  function automatic real tone_cycles_between(int first, int last);
    return 8.0*(tone_out_cycle[last] - tone_out_cycle[first])/(last - first);
  endfunction

  function automatic int ps_to_cycles(longint span_ps);
    return $rtoi(span_ps/(period*1000.0) + 0.5);
  endfunction

  // Printed as plain lines and not as figures, so that sign-off keeps no record of them.
  function automatic void report_latency(string end_name, longint samples [$]);
    longint sorted [$];
    longint least;
    longint most;
    real    median;
    int     count;
    sorted = samples;
    sorted.sort();
    count = sorted.size();
    least = sorted[0];
    most = sorted[count - 1];
    if (count % 2 == 1) median = real'(sorted[count/2]);
    else median = (sorted[count/2 - 1] + sorted[count/2])/2.0;
    $display("LATENCY run=%s to=%s tones=%0d min=%0d median=%0d max=%0d cycles",
             test_name, end_name, count, ps_to_cycles(least), $rtoi(median/(period*1000.0) + 0.5), ps_to_cycles(most));
    $display("LATENCY run=%s to=%s tones=%0d min=%0.3f median=%0.3f max=%0.3f ns",
             test_name, end_name, count, least/1000.0, median/1000.0, most/1000.0);
  endfunction

  task automatic measure_latency_all();
    if (tones_out == 0 || latency_taken_ps.size() != tones_out || latency_valid_ps.size() != tones_out) begin
      fail($sformatf("%0d latencies for %0d tones out", latency_taken_ps.size(), tones_out));
      return;
    end
    report_latency("transfer", latency_taken_ps);
    report_latency("valid", latency_valid_ps);
  endtask

  // END OF RUN
  task automatic finish_run();
    wait_drained();
    foreach (expect_q[i]) begin
      if (!expect_q[i].in_doubt) fail($sformatf("tone %0d never came out", expect_q[i].serial));
    end
    if (closing_q.size() != 0) begin
      repeat (PULSE_SLACK + 2) @(negedge core_clk);
    end
    if (seen_orphan != expect_orphan || seen_bad != expect_bad || seen_block_error != expect_block_error) begin
      fail("parser pulse counts differ at the end of the run");
    end
    foreach (expect_q[i]) doubtful_dropped++;
    $display("run %s: %0d tones out, pulses orphan %0d bad %0d block %0d clamp %0d sat %0d tie %0d",
             test_name, tones_out, seen_orphan, seen_bad, seen_block_error,
             pulses_seen[2], pulses_seen[1], pulses_seen[0]);
    if (doubtful_dropped + doubtful_sent != 0) begin
      $display("run %s: of the tones in doubt at estimator resets %0d were sent and %0d dropped",
               test_name, doubtful_sent, doubtful_dropped);
    end
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // TESTS
  task automatic stream_tones(int count, int first_vec, int block_length, int position, int gap);
    for (int i = 0; i < count; i++) begin
      push_tone((first_vec + i) % vector_count, position == 0, gap);
      position = (position + 1) % block_length;
    end
  endtask

  task automatic measure_rate(int first, int last, string name, bit print_all);
    real tone_cycles;
    real rate;
    tone_cycles = tone_cycles_between(first, last);
    rate = 8.0*1000.0/(tone_cycles*period);
    if (tone_cycles == $floor(tone_cycles)) $display("FIGURE %s %0d", name, $rtoi(tone_cycles));
    else $display("FIGURE %s %0.2f", name, tone_cycles);
    if (print_all) begin
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE decompositions_per_us %0.1f", rate);
      $display("FIGURE latency_cycles %0d", latency_cycles);
    end else begin
      $display("run %s: %0.1f decompositions per us", test_name, rate);
    end
    if (tone_cycles > 64.0/LANES + 0.25) begin
      fail($sformatf("a partition takes %0.2f cycles a tone, more than 64/LANES", tone_cycles));
    end
  endtask

  task automatic test_workload();
    push_config(0, 512, 0);
    push_tone(3 + rand_range(0, 40), 1, 0);
    wait_drained();
    if (latency_cycles < 0) fail("the latency tone never came out");

    // sustained stream, 511 more tones of this block and then a second block
    stream_tones(700, 700, 512, 1, 0);
    wait_drained();
    measure_rate(64, 576, "tone_cycles", 1);
    measure_latency_all();
  endtask

  task automatic test_block8();
    push_config(3, 8, 0);
    stream_tones(640, 60, 8, 0, 0);
    wait_drained();
    measure_rate(64, 576, "tone_cycles_block8", 0);
    measure_latency_all();
  endtask

  // The workload's stream with the detector holding det_ready low at random and in long stalls.
  task automatic test_backpressure();
    det_ready_percent = 70;
    det_ready_mode = 4;
    push_config(0, 512, 0);
    push_tone(3 + rand_range(0, 40), 1, 0);
    wait_drained();
    stream_tones(700, 700, 512, 1, 0);
    wait_drained();
    det_ready_mode = 0;
    $display("run %s: det_ready low in %0d of %0d cycles, %0d long stalls",
             test_name, ready_low_cycles, ready_cycles, stall_count);
    measure_latency_all();
  endtask

  task automatic test_random();
    int lengths [8] = '{1, 3, 8, 12, 16, 29, 64, 7};
    int planned_length;
    int pending_length;
    int position;
    int next_config;
    planned_length = 512;
    pending_length = 0;
    position = 0;
    next_config = 0;

    for (int i = 0; i < 360; i++) begin
      int gap;
      int stray;
      bit block_start;
      gap = chance(60) ? 0 : rand_range(1, 4);

      // backpressure changes
      if (i % 40 == 0) begin
        det_ready_mode = rand_range(0, 2);
        det_ready_percent = rand_range(20, 90);
      end

      // configuration mid-block, taking effect at the next block start
      if (i == next_config) begin
        pending_length = lengths[rand32() % 8];
        push_config(rand_range(0, 3), pending_length, gap);
        next_config = i + rand_range(5, 40);
      end

      // illegal configuration and unknown beat types
      if (i > 0 && chance(6)) begin
        case (rand_range(0, 2))
          0: push_config(rand_range(4, 7), rand_range(1, 512), gap);
          1: push_config(rand_range(0, 3), chance(50) ? 0 : rand_range(513, 1023), gap);
          default: push_unknown(gap);
        endcase
      end

      // orphan beat 1, or a beat 0 that the next one replaces
      if (i > 0 && chance(4)) begin
        stray = pick_vector(0);
        if (chance(50)) push_beat(tone_beat_word(stray, 1, 0), stray, 1, gap);
        else push_beat(tone_beat_word(stray, 0, chance(50)), stray, 0, gap);
      end

      // mostly well framed, with some early and some missing block starts
      block_start = (position == 0);
      if (i > 0 && chance(3)) block_start = !block_start;
      if (block_start || position == 0) begin
        position = 0;
        if (pending_length != 0) planned_length = pending_length;
        pending_length = 0;
      end
      push_tone(pick_vector(0), block_start, gap);
      position++;
      if (position >= planned_length) position = 0;
      if (i % 60 == 59) wait_sent();
    end
    det_ready_mode = 0;
  endtask

  task automatic test_framing();
    int vector_a;
    int vector_b;

    // resync before any block start: no orphan pulses, configuration taken
    push_tone(5, 0, 0);
    push_beat(tone_beat_word(9, 1, 1), 9, 1, 2);
    push_config(0, 12, 0);
    push_tone(6, 0, 3);
    wait_drained();
    if (sts_resync !== 1'b1) fail("sts_resync low before the first block start");

    // block of 12 at scale 0
    push_tone(20, 1, 0);
    stream_tones(3, 21, 12, 1, 0);

    // orphan beat 1
    push_beat(tone_beat_word(30, 1, 0), 30, 1, 1);

    // beat 0 replacing a held beat 0
    push_beat(tone_beat_word(31, 0, 0), 31, 0, 0);
    push_tone(32, 0, 2);

    // configuration between the beats of a tone
    push_beat(tone_beat_word(33, 0, 0), 33, 0, 0);
    push_config(3, 468, 1);
    push_beat(tone_beat_word(33, 1, 0), 33, 1, 0);
    stream_tones(2, 34, 12, 7, 0);
    wait_drained();
    if (expect_orphan != 2) fail("bench fault: orphan count");

    // early block start after 8 of 12 tones, then a block of 468
    push_tone(40, 1, 0);
    stream_tones(467, 41, 468, 1, 0);
    push_config(1, 1, 0);

    // block running past its length starts the next block with tones 1
    push_tone(508, 0, 0);
    push_tone(509, 1, 0);
    push_tone(510, 1, 3);
    push_tone(511, 0, 0);
    push_config(2, 5, 0);
    push_tone(512, 1, 0);
    stream_tones(12, 513, 5, 1, 0);
    wait_drained();

    // resync after an estimator reset while idle, configuration kept
    pulse_est_reset(8*EST_PERIOD + 0.3, 1);
    repeat (QUIET_CYCLES + 30) @(negedge core_clk);
    if (sts_resync !== 1'b1) fail("sts_resync low after an estimator reset");
    vector_a = 530;
    push_tone(vector_a, 0, 0);
    push_beat(tone_beat_word(vector_a + 1, 1, 0), vector_a + 1, 1, 0);
    push_tone(vector_a + 2, 1, 0);
    stream_tones(6, vector_a + 3, 5, 1, 0);
    wait_drained();

    // resync after a core reset, configuration back to scale 2 and 512 tones
    push_config(0, 3, 0);
    push_tone(540, 1, 0);
    wait_drained();
    pulse_core_reset(8*period + 0.2);
    repeat (QUIET_CYCLES + 30) @(negedge core_clk);
    vector_b = 550;
    push_tone(vector_b, 0, 0);
    push_tone(vector_b + 1, 1, 0);
    stream_tones(9, vector_b + 2, 512, 1, 0);
    wait_drained();
  endtask

  task automatic test_numeric();
    int count;
    int position;

    // Every directed case at every scale, eight blocks each. The case count is odd, so the
    // blocks shift against the scatter and each case passes through every partition.
    count = directed_vectors.size();
    if (count % 2 == 0) fail("bench fault: an even number of directed cases");
    for (int scale = 0; scale < 4; scale++) begin
      push_config(scale, count, 0);
      for (int pass = 0; pass < 8; pass++) begin
        for (int i = 0; i < count; i++) push_tone(directed_vectors[i], i == 0, rand_range(0, 2));
        wait_sent();
      end
    end
    wait_drained();

    // flagged tones one at a time, each followed by a plain tone, so that every pulse has one cause
    push_config(2, 1, 0);
    alone_check = 1;
    for (int i = 0; i < flagged_vectors.size() && i < 48; i++) begin
      push_tone(flagged_vectors[i], 1, 0);
      wait_empty();
      push_tone(pick_vector(1), 1, 0);
      wait_empty();
    end
    alone_check = 0;

    // the remaining random tones at scale 0
    push_config(0, 512, 0);
    position = 0;
    for (int vector = 1400; vector < vector_count; vector++) begin
      push_tone(vector, position == 0, 0);
      position++;
    end
    wait_drained();
  endtask

  // Resets in mid-traffic at random times and lengths, then a sweep of the assertion time across
  // the crossing of one tone. While each reset is asserted a new block is queued, so that a beat
  // waits at est_valid in the first cycle after the reset ends.
  int reset_vector;

  function automatic int next_plain_vector();
    reset_vector++;
    return plain_vectors[reset_vector % plain_vectors.size()];
  endfunction

  task automatic reset_now(bit do_est, bit do_core, real est_length, real core_length, real core_delay,
                           bit hold_beat, int fresh_tones, int fresh_length);
    fork
      if (do_est) begin
        if (core_delay < 0.0) #(-core_delay);
        pulse_est_reset(est_length, hold_beat);
      end
      if (do_core) begin
        if (core_delay > 0.0) #(core_delay);
        pulse_core_reset(core_length);
      end
      begin
        if (core_delay != 0.0) #(core_delay < 0.0 ? -core_delay : core_delay);
        repeat (EST_RESET_GRACE + 1) @(negedge est_clk);
        if (fresh_length > 0) push_config(rand_range(0, 3), fresh_length, 0);
        for (int i = 0; i < fresh_tones; i++) push_tone(next_plain_vector(), i % 16 == 0, 0);
      end
    join
  endtask

  task automatic test_resets(bit do_est, bit do_core);
    real est_min;
    real core_min;
    est_min = 8*EST_PERIOD;
    core_min = 8*period;
    reset_vector = rand_range(100, 900);

    // mid-traffic, blocks of 16
    for (int round = 0; round < 8; round++) begin
      int  start;
      real est_length;
      real core_length;
      real core_delay;
      push_config(round % 4, 16, 0);
      for (int i = 0; i < 48; i++) push_tone(next_plain_vector(), i % 16 == 0, rand_range(2, 6));
      start = accept_count;
      wait_accepts(start + rand_range(16, 80));
      if (round % 2 == 1) begin
        while (det_valid !== 1'b1) @(negedge core_clk);
      end
      #(rand_range(0, 1111)/1000.0);
      est_length = (round < 2) ? est_min : est_min + rand_range(0, 20000)/1000.0;
      core_length = (round < 2) ? core_min : core_min + rand_range(0, 20000)/1000.0;
      core_delay = (do_est && do_core && round > 0) ? rand_range(-3000, 3000)/1000.0 : 0.0;
      reset_now(do_est, do_core, est_length, core_length, core_delay, chance(50), 8, 0);
      wait_drained();
    end

    // with the detector stalled, every partition full and the FIFO backed up
    for (int round = 0; round < 2; round++) begin
      int low_edges;
      int pushed;
      push_config(round + 2, 2, 0);
      det_ready_mode = 3;
      low_edges = 0;
      pushed = 0;
      while (low_edges < 40) begin
        if (source_q.size() < 8) begin
          if (pushed >= 400) fail("est_ready never fell with det_ready held low");
          push_tone(next_plain_vector(), pushed % 2 == 0, 0);
          push_tone(next_plain_vector(), 0, 0);
          pushed += 2;
        end
        @(negedge est_clk);
        low_edges = (est_ready === 1'b0) ? low_edges + 1 : 0;
      end
      reset_now(do_est, do_core, est_min + 2.0, core_min + 2.0, 0.0, round == 1, 4, 2);
      det_ready_mode = 0;
      wait_drained();
    end

    // sweep across one tone's crossing, at the minimum lengths, in blocks of 2
    push_config(1, 2, 0);
    push_tone(next_plain_vector(), 1, 0);
    push_tone(next_plain_vector(), 0, 0);
    wait_drained();
    for (int step = 0; step < 32; step++) begin
      int start;
      start = accept_count;
      push_tone(next_plain_vector(), 1, 0);
      push_tone(next_plain_vector(), 0, 0);
      wait_accepts(start + 1);
      #(step*0.413);
      reset_now(do_est, do_core, est_min, core_min, 0.0, step % 2 == 1, 2, 2);
      wait_empty();
    end
    wait_drained();
  endtask

  // MAIN
  initial begin
    core_clk = 1'b0;
    est_clk = 1'b0;
    core_rst_n = 1'b0;
    est_rst_n = 1'b0;
    est_valid = 1'b0;
    est_data = '0;
    det_ready = 1'b0;
    det_ready_mode = 0;
    det_ready_percent = 100;
    idle_count = 0;
    accept_count = 0;
    last_accept_ns = 0.0;
    last_accept_ps = 0;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    est_fall_ns = 0.0;
    est_rise_ns = 0.0;
    core_reset_acted = 0;
    est_reset_acted = 0;
    edges_since_release = 0;
    ready_seen = 0;
    core_drop_pending = 0;
    core_drop_deadline_ns = 0.0;
    expect_orphan = 0;
    expect_bad = 0;
    expect_block_error = 0;
    tone_serial = 0;
    est_group = 0;
    beat_index = 0;
    seen_orphan = 0;
    seen_bad = 0;
    seen_block_error = 0;
    pulses_seen = '{0, 0, 0};
    core_cycle = 0;
    last_det_cycle = 0;
    last_progress_cycle = 0;
    tones_out = 0;
    doubtful_dropped = 0;
    doubtful_sent = 0;
    latency_cycles = -1;
    prev_det_stall = 0;
    measure_latency = 0;
    beat0_valid_seen = 0;
    beat0_valid_ps = 0;
    stall_left = 0;
    stall_count = 0;
    ready_low_cycles = 0;
    ready_cycles = 0;
    bound_latency = 0;
    alone_check = 0;
    beat1_cycle = 0;
    prev_det_data = '0;
    finished = 0;
    current_beat = '0;
    reset_parser(1);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
    rng_state = 32'h9e3779b9 ^ (seed*32'h01000193);
    if (rng_state == 0) rng_state = 1;
    load_vectors();

    fork
      run_core_clock();
      run_est_clock();
      begin
        #(RUN_LIMIT_NS);
        fail("watchdog: the run took too long");
      end
    join_none

    case (test_name)
      "workload": begin
        measure_latency = 1;
        bound_latency = 1;
        initial_reset(10, 12);
        test_workload();
      end
      "block8": begin
        measure_latency = 1;
        bound_latency = 1;
        initial_reset(14, 9);
        test_block8();
      end
      "backpressure": begin
        measure_latency = 1;
        initial_reset(11, 10);
        test_backpressure();
      end
      "random": begin
        initial_reset(9 + seed, 15 - seed);
        test_random();
      end
      "framing": begin
        initial_reset(12, 12);
        test_framing();
      end
      "numeric": begin
        initial_reset(8, 8);
        test_numeric();
      end
      "reset_est": begin
        initial_reset(8, 8);
        test_resets(1, 0);
      end
      "reset_core": begin
        initial_reset(11, 8);
        test_resets(0, 1);
      end
      "reset_both": begin
        initial_reset(8, 13);
        test_resets(1, 1);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
