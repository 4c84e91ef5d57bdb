--- a/tb/sqrd_engine_tb.sv
+++ b/tb/sqrd_engine_tb.sv
@@ -7,7 +7,7 @@
   localparam int TONE_CYCLES    = 32;      // start interval of a partition in steady state
   localparam int STEADY_SKIP    = 16;      // tones left out at each end of the rate measurement
   localparam int PULSE_SLACK    = 3;       // edges after a tone's first valid beat in which its pulse may show
-  localparam int BUSY_SLACK     = 3;       // edges that sts_busy may lag a tone coming or going
+  localparam int BUSY_DELAY     = 2;       // cycles from a change of the held state to sts_busy
   localparam int WHOLE_TONE_AGE = 200;     // cycles after which a finished tone must wait whole in the output buffer
   localparam int TRIGGER_WAIT   = 3000;    // cycles that a reset waits for its trigger before it gives up
   localparam int PROGRESS_LIMIT = 4000;    // cycles without a transfer while work is left
@@ -168,8 +168,15 @@
   longint       latency_least;
   longint       latency_most;
   bit           hold_armed;
-  int           busy_low_run;
-  int           busy_drops;
+  bit           busy_held [BUSY_DELAY];   // held state after each of the last cycles, newest first
+  longint       busy_start;               // cycle that took the beat 0 which started the held span
+  longint       busy_end;                 // cycle that ended the last held span
+  bit           busy_end_reset;
+  int           busy_cycles;
+  int           busy_high_cycles;
+  int           busy_rises;
+  int           busy_falls;
+  int           busy_reset_falls;
   logic [206:0] hold_data;
   longint       power_up_done;
   bit           draining;
@@ -467,29 +474,53 @@
     end
   endfunction
 
-  // The partition lets sts_busy fall for one cycle while a lone tone passes from its beat register
-  // to its waiting register. Such drops are counted and printed, and a longer one fails.
+  // The partition holds a tone or a beat 0 from the cycle after its beat 0 is taken up to the cycle
+  // that sends its last result beat, and a reset drops everything in its first cycle. sts_busy must
+  // show that state exactly BUSY_DELAY cycles late, including the cycle after the reset's first.
   function automatic void check_busy();
-    bit required;
-    bit quiet;
-    if ($isunknown(sts_busy)) begin
-      fail("sts_busy is unknown");
-      return;
-    end
-    required = 0;
-    foreach (expect_q[i]) begin
-      if (cycle - expect_q[i].taken_cycle >= BUSY_SLACK) required = 1;
-    end
-    quiet = expect_q.size() == 0 && !half_taken && cycle - last_in >= BUSY_SLACK &&
-            cycle - last_out >= BUSY_SLACK && cycle - last_reset >= BUSY_SLACK;
-    if (required && sts_busy !== 1'b1) begin
-      if (busy_low_run != 0) fail("sts_busy is low for two cycles while the partition holds a tone");
-      busy_low_run++;
-      busy_drops++;
-    end else begin
-      busy_low_run = 0;
+    bit held;
+    bit expected;
+    held = half_taken || expect_q.size() != 0;
+    if (held && !busy_held[0]) busy_start = cycle;
+    if (!held && busy_held[0]) begin
+      busy_end = cycle;
+      busy_end_reset = cycle == last_reset;
+    end
+
+    // the power-up reset is first seen low in cycle 1
+    if (cycle >= 1 + BUSY_DELAY) begin
+      expected = busy_held[BUSY_DELAY - 1];
+      busy_cycles++;
+      if (expected) busy_high_cycles++;
+      if ($isunknown(sts_busy)) begin
+        fail("sts_busy is unknown");
+      end else if (sts_busy != expected) begin
+        if (expected && cycle == busy_start + BUSY_DELAY) begin
+          fail($sformatf("sts_busy rises late after beat 0 taken in cycle %0d", busy_start));
+        end else if (expected && busy_end > busy_start) begin
+          fail($sformatf("sts_busy falls early after %s in cycle %0d",
+                         busy_end_reset ? "core_rst_n low" : "last result beat sent", busy_end));
+        end else if (expected) begin
+          fail($sformatf("sts_busy drops with %0d tones and %0d beat 0 held since cycle %0d",
+                         expect_q.size(), half_taken, busy_start));
+        end else if (cycle == busy_end + BUSY_DELAY) begin
+          fail($sformatf("sts_busy falls late after %s in cycle %0d",
+                         busy_end_reset ? "core_rst_n low" : "last result beat sent", busy_end));
+        end else if (busy_start > busy_end) begin
+          fail($sformatf("sts_busy rises early after beat 0 taken in cycle %0d", busy_start));
+        end else begin
+          fail($sformatf("sts_busy is high with nothing held since cycle %0d", busy_end));
+        end
+      end else if (sts_busy && cycle == busy_start + BUSY_DELAY) begin
+        busy_rises++;
+      end else if (!sts_busy && cycle == busy_end + BUSY_DELAY) begin
+        if (busy_end_reset) busy_reset_falls++;
+        else busy_falls++;
+      end
     end
-    if (quiet && sts_busy !== 1'b0) fail("sts_busy is high with no tone in the partition");
+
+    for (int i = BUSY_DELAY - 1; i > 0; i--) busy_held[i] = busy_held[i - 1];
+    busy_held[0] = held;
   endfunction
 
   // RESETS
@@ -696,10 +727,8 @@
         if (taken_in) take_input(in_data);
         if (taken_out) take_output(out_data);
         if (cycle == reset_first_low) drop_all();
-        if (cycle >= power_up_done) begin
-          check_pulses();
-          check_busy();
-        end
+        if (cycle >= power_up_done) check_pulses();
+        check_busy();
 
         if ((expect_q.size() != 0 || drive_busy) && reset_phase == 0 &&
             cycle - last_in > PROGRESS_LIMIT && cycle - last_out > PROGRESS_LIMIT) begin
@@ -905,8 +934,15 @@
     finished = 0;
     whole_first = -10;
     stall_end = -1000;
-    busy_low_run = 0;
-    busy_drops = 0;
+    busy_held = '{default: 0};
+    busy_start = -10;
+    busy_end = -10;
+    busy_end_reset = 0;
+    busy_cycles = 0;
+    busy_high_cycles = 0;
+    busy_rises = 0;
+    busy_falls = 0;
+    busy_reset_falls = 0;
     draining = 0;
     restart_stream();
 
@@ -949,8 +985,10 @@
     if (pulse_q.size() != 0) fail($sformatf("%0d flagged tones never came out", pulse_q.size()));
     if (test_name == "workload") measure_rate();
     check_reached();
-    $display("run %s: %0d tones in, %0d out, %0d dropped by %0d resets, %0d whole-tone checks, sts_busy low for one cycle %0d times with a tone held",
-             test_name, tones_in, tones_out, tones_dropped, resets_done, whole_checks, busy_drops);
+    $display("run %s: %0d tones in, %0d out, %0d dropped by %0d resets, %0d whole-tone checks",
+             test_name, tones_in, tones_out, tones_dropped, resets_done, whole_checks);
+    $display("run %s: sts_busy checked in %0d cycles (%0d high), %0d rises, %0d falls after the last beat, %0d after a reset",
+             test_name, busy_cycles, busy_high_cycles, busy_rises, busy_falls, busy_reset_falls);
     $display("run %s: pulse cycles clamp %0d sat %0d tie %0d, latency from beat 1 taken to beat 0 sent %0d to %0d cycles",
              test_name, pulse_cycles[2], pulse_cycles[1], pulse_cycles[0], latency_least, latency_most);
     $display("run %s: tones by block_start and block_end %0d %0d %0d %0d, by scale %0d %0d %0d %0d",
--- a/tb/sqrd_top_tb.sv
+++ b/tb/sqrd_top_tb.sv
@@ -12,6 +12,10 @@
   localparam int  READY_AFTER_RESET  = 17;   // est_clk edges after the later reset ends that may still sample est_ready low
   localparam int  CROSSING_WINDOW    = 24;   // core_clk cycles before an estimator reset in which a finished tone may be flushed
   localparam int  QUIET_CYCLES       = 40;
+  localparam int  BUSY_DELAY         = 5;    // core_clk cycles from a source of sts_busy to the port
+  localparam int  BUSY_RISE_EDGES    = 10;   // core_clk edges after the est_clk edge that takes a beat 0 from which sts_busy is high
+  localparam int  BUSY_EMPTY_CYCLES  = 7;    // core_clk cycles after the last detector beat by which sts_busy is low
+  localparam int  BUSY_RESET_CYCLES  = 8;    // core_clk cycles after core_rst_n falls by which sts_busy is low
   localparam int  PULSE_SLACK        = 4;    // core_clk cycles after a tone's last beat in which its status pulse may still show
   localparam int  STALL_LIMIT        = 4000; // core_clk cycles without any progress
   localparam real RUN_LIMIT_NS       = 200000.0;
@@ -42,6 +46,8 @@
     logic       in_doubt;
     logic       core_drop;
     logic       in_fifo;
+    logic       shown;        // sts_busy has shown the tone, which it must do until the tone is sent
+    int         rise_edges;   // core_clk edges since the est_clk edge that took beat 0
     int         group;
     longint     accept0_ps;
     longint     accept1_ps;
@@ -102,6 +108,7 @@
   // RUN SETTINGS
   string test_name;
   int    seed;
+  string seed_text;
   real   period;
 
   // VECTORS
@@ -191,6 +198,21 @@
   logic [255:0] prev_det_data;
   bit         finished;
 
+  // STS_BUSY STATE
+  logic       busy_prev;
+  longint     busy_rise_ps;    // last core_clk edge that saw sts_busy rise
+  longint     busy_tail_until; // last core cycle that the last detector beat of a tone keeps high
+  longint     busy_last_det_cycle;
+  real        busy_last_det_ns;
+  int         busy_high_cycles;
+  int         busy_low_cycles;
+  int         busy_empty_falls;
+  int         busy_reset_falls;
+  int         busy_tones_shown;
+  int         busy_tones_due;  // tones shown by the crossing's latency before a rise of sts_busy showed them
+  int         held_rise_edges;
+  bit         busy_low_run;
+
   // MESSAGES
   function automatic void fail(string reason);
     if (!finished) begin
@@ -200,6 +222,13 @@
     end
   endfunction
 
+  function automatic string last_part(string text);
+    for (int i = text.len() - 1; i >= 0; i--) begin
+      if (text[i] == "/") return text.substr(i + 1, text.len() - 1);
+    end
+    return text;
+  endfunction
+
   // RANDOM NUMBERS
   function automatic int unsigned rand32();
     rng_state ^= rng_state << 13;
@@ -380,6 +409,7 @@
     tone.group = est_group;
     tone.accept0_ps = held_accept_ps;
     tone.accept1_ps = accept1_ps;
+    tone.rise_edges = held_rise_edges;
     expect_q.push_back(tone);
   endfunction
 
@@ -419,6 +449,7 @@
       held_vector = beat.vector;
       held_block_start = beat.data[250];
       held_accept_ps = now_ps;
+      held_rise_edges = 0;
     end else begin
       if (model_resync) return;
       if (!model_held) begin
@@ -463,6 +494,7 @@
     core_rst_n = 1'b0;
     core_fall_ns = $realtime;
     foreach (expect_q[i]) expect_q[i].core_drop = 1;
+    busy_tail_until = -1;
     core_drop_pending = 1;
     core_drop_deadline_ns = $realtime + DET_RESET_GRACE*period;
   endfunction
@@ -566,6 +598,8 @@
     end
 
     if (beat_index == 0) begin
+      if (!expect_q[0].shown) busy_tones_shown++;
+      expect_q[0].shown = 1;
       tone_out_cycle.push_back(core_cycle);
       tones_out++;
       if (latency_cycles < 0) begin
@@ -583,6 +617,9 @@
       beat0_valid_seen = 0;
     end
     if (beat_index == 2) begin
+      busy_last_det_cycle = core_cycle;
+      busy_last_det_ns = now;
+      if (core_rst_n) busy_tail_until = core_cycle + BUSY_DELAY;
       if (expect_q[0].in_doubt) doubtful_sent++;
       closing.serial = expect_q[0].serial;
       closing.flags = expect_q[0].flags;
@@ -622,6 +659,98 @@
     end
   endfunction
 
+  // A tone is shown from the first rise of sts_busy after its beat 0 is taken, from the
+  // BUSY_RISE_EDGES-th core_clk edge after the est_clk edge that took its beat 0, or from its first
+  // detector beat, whichever comes first, and then must stay shown without a gap until BUSY_DELAY
+  // cycles after its last detector beat. The crossing's write pointer reaches the parser through two
+  // synchroniser stages and the FIFO head, and the parser's busy through BUSY_DELAY stages more, so
+  // a beat 0 taken with the block idle shows at exactly that edge; with earlier beats ahead of it
+  // in the FIFO the parser is holding a tone, so sts_busy is already high. A rise seen before the
+  // tone has left the FIFO only starts its window early, because the FIFO drains into the parser
+  // one beat a cycle behind the tone before it.
+  function automatic void check_busy(real now);
+    longint now_ps;
+    bit     required;
+    int     holder;
+    int     holder_edges;
+    bit     held_due;
+    bit     empty;
+    now_ps = longint'(now*1000.0);
+    if (sts_busy === 1'b1 && busy_prev !== 1'b1) busy_rise_ps = now_ps;
+
+    // core_clk edges since each beat 0 was taken. A core_clk edge at the time of the est_clk edge
+    // samples the write pointer from before the write, so only later edges count.
+    if (model_held && now_ps > held_accept_ps) held_rise_edges++;
+    foreach (expect_q[i]) begin
+      if (now_ps > expect_q[i].accept0_ps) expect_q[i].rise_edges++;
+    end
+    busy_prev = sts_busy;
+
+    // low after a core reset until the next beat is taken
+    if (core_reset_acted && now >= core_fall_ns + BUSY_RESET_CYCLES*period &&
+        (!core_rst_n || last_accept_ns < core_rise_ns)) begin
+      busy_low_cycles++;
+      if (!busy_low_run) busy_reset_falls++;
+      busy_low_run = 1;
+      if (sts_busy !== 1'b0) begin
+        fail($sformatf("sts_busy is high %0d cycles after core_rst_n fell with no beat taken since",
+                       ps_to_cycles(now_ps - longint'(core_fall_ns*1000.0))));
+      end
+      return;
+    end
+    busy_low_run = 0;
+    if (!core_rst_n || !core_reset_acted) return;
+
+    // high while a tone is shown
+    required = core_cycle <= busy_tail_until;
+    holder = -1;
+    holder_edges = 0;
+    foreach (expect_q[i]) begin
+      if (expect_q[i].core_drop || expect_q[i].in_doubt) continue;
+      if (!expect_q[i].shown &&
+          (busy_rise_ps > expect_q[i].accept0_ps || expect_q[i].rise_edges >= BUSY_RISE_EDGES)) begin
+        expect_q[i].shown = 1;
+        busy_tones_shown++;
+        if (busy_rise_ps <= expect_q[i].accept0_ps) busy_tones_due++;
+      end
+      if (expect_q[i].shown && holder < 0) begin
+        holder = expect_q[i].serial;
+        holder_edges = expect_q[i].rise_edges;
+      end
+    end
+    if (holder >= 0) required = 1;
+    held_due = model_held && est_rst_n && held_accept_ps > longint'(est_rise_ns*1000.0) &&
+               held_accept_ps > longint'(core_rise_ns*1000.0) &&
+               (busy_rise_ps > held_accept_ps || held_rise_edges >= BUSY_RISE_EDGES);
+    if (held_due) required = 1;
+    if (required) begin
+      busy_high_cycles++;
+      if (sts_busy !== 1'b1 && holder >= 0) begin
+        fail($sformatf("sts_busy is low with tone %0d held, %0d core_clk edges after its beat 0 was taken",
+                       holder, holder_edges));
+      end else if (sts_busy !== 1'b1 && core_cycle <= busy_tail_until) begin
+        fail($sformatf("sts_busy falls %0d cycles after the last detector beat in core cycle %0d",
+                       core_cycle - busy_last_det_cycle, busy_last_det_cycle));
+      end else if (sts_busy !== 1'b1) begin
+        fail($sformatf("sts_busy is low with a beat 0 held in the parser, %0d core_clk edges after it was taken",
+                       held_rise_edges));
+      end
+      return;
+    end
+
+    // low once the block is empty
+    empty = expect_q.size() == 0 && !model_held && source_q.size() == 0 && est_valid !== 1'b1 &&
+            last_accept_ns < busy_last_det_ns && core_cycle >= busy_last_det_cycle + BUSY_EMPTY_CYCLES;
+    if (empty) begin
+      busy_low_cycles++;
+      if (core_cycle == busy_last_det_cycle + BUSY_EMPTY_CYCLES) busy_empty_falls++;
+      if (sts_busy !== 1'b0) begin
+        fail($sformatf("sts_busy is high %0d cycles after the last detector beat in core cycle %0d with the block empty",
+                       core_cycle - busy_last_det_cycle, busy_last_det_cycle));
+      end
+    end
+  endfunction
+
   always @(posedge core_clk) begin
     real now;
     bit  live;
@@ -668,6 +797,8 @@
       prev_det_stall = 0;
     end
 
+    check_busy(now);
+
     if (live) begin
       // parser pulses
       if (sts_orphan_beat === 1'b1) seen_orphan++;
@@ -703,9 +834,6 @@
         if (seen_block_error != expect_block_error) begin
           fail($sformatf("%0d sts_block_error pulses, expected %0d", seen_block_error, expect_block_error));
         end
-        if (expect_q.size() == 0 && !model_held && core_cycle - last_det_cycle >= 10 && sts_busy !== 1'b0) begin
-          fail("sts_busy is high with no tone in the block");
-        end
       end
 
       // busy while a parsed tone waits
@@ -906,6 +1034,8 @@
     $display("run %s: %0d tones out, pulses orphan %0d bad %0d block %0d clamp %0d sat %0d tie %0d",
              test_name, tones_out, seen_orphan, seen_bad, seen_block_error,
              pulses_seen[2], pulses_seen[1], pulses_seen[0]);
+    $display("run %s: sts_busy checked high in %0d cycles for %0d tones (%0d of them due %0d core_clk edges after beat 0 before a rise showed them) and low in %0d cycles, %0d falls after the block emptied, %0d after core resets",
+             test_name, busy_high_cycles, busy_tones_shown, busy_tones_due, BUSY_RISE_EDGES, busy_low_cycles, busy_empty_falls, busy_reset_falls);
     if (doubtful_dropped + doubtful_sent != 0) begin
       $display("run %s: of the tones in doubt at estimator resets %0d were sent and %0d dropped",
                test_name, doubtful_sent, doubtful_dropped);
@@ -1305,10 +1435,26 @@
     prev_det_data = '0;
     finished = 0;
     current_beat = '0;
+    busy_prev = 1'b0;
+    busy_rise_ps = -1;
+    busy_tail_until = -1;
+    busy_last_det_cycle = -1000;
+    busy_last_det_ns = 0.0;
+    busy_high_cycles = 0;
+    busy_low_cycles = 0;
+    busy_empty_falls = 0;
+    busy_reset_falls = 0;
+    busy_tones_shown = 0;
+    busy_tones_due = 0;
+    held_rise_edges = 0;
+    busy_low_run = 0;
     reset_parser(1);
 
+    // A wrapper may pass every plusarg as a path, so only the last part of the name and seed counts.
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    test_name = last_part(test_name);
+    if ($value$plusargs("seed=%s", seed_text)) seed = last_part(seed_text).atoi();
+    else seed = 1;
     if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
     rng_state = 32'h9e3779b9 ^ (seed*32'h01000193);
     if (rng_state == 0) rng_state = 1;
