Strict sts_busy benches of release 1.2
======================================

Release 1.2 keeps a partition's ``sts_busy`` high over the whole passage of a
tone. In 1.0 and 1.1 the ingress reported a tone only while it sat in the
input or beat register, so ``sts_busy`` fell for one cycle when a lone tone
moved from the beat register to its waiting register, and stayed low while a
beat 0 whose columns were written waited for its beat 1. Neither bench
failed on that. The partition bench forgave a drop of one cycle, and the top
bench asked for ``sts_busy`` only 40 cycles after a tone's beat 1 was taken.

We made both benches check ``sts_busy`` against the cycle rules of the
interface, section Release 1.2 (patch ``eco/1_2/bench.patch``, applied by
``make r12-src``).

* The partition bench keeps the held state of the partition: a tone or a
  beat 0 is held from the cycle after its beat 0 is taken up to the cycle
  that sends its last result beat, and the first cycle with ``core_rst_n``
  low drops everything. ``sts_busy`` must equal that state two cycles later
  in every cycle from cycle 3 on, through the power-up reset, every reset
  and the reset runs. There is no tolerance. A drop, a late or early rise
  and a late or early fall each fail with their own message and cycle.
* The top bench opens a tone's window at the first rise of ``sts_busy``
  after its beat 0 is taken, at the tenth ``core_clk`` edge after the
  ``est_clk`` edge that took beat 0 (see below; the first version of the
  bench had no such bound), or at its first detector beat, whichever comes
  first, and requires ``sts_busy`` high in every cycle until five cycles
  after its last detector beat. A beat 0 that waits for its beat 1 is held
  by the same rule. It must be low seven cycles after the last detector beat once the
  block is empty, and from eight cycles after ``core_rst_n`` falls until the
  next beat is taken. Tones in doubt at an estimator reset, and the cycles
  with ``core_rst_n`` low, require nothing high.

The targets are ``make check-engine-bench-1_2`` (the 12 runs on release 1.2)
and ``make check-top-bench-1_2`` (workload, random seed 1 and reset_core),
and the same benches on release 1.1's RTL, ``make
check-engine-bench-strict-1_1`` and ``make check-top-bench-strict-1_1``,
which must fail and are in no check list. The runs below used the folder
``R12_CHECKS_DIR=build/bench_1_2/final/checks``.

Release 1.1 fails
-----------------

Seven of the twelve partition runs fail. Beat 0 taken in cycle 11 and beat 1
in cycle 13 puts the tone in the beat register, and ``sts_busy`` drops in
cycle 18, when the tone moves to its waiting register. A beat 0 taken in
cycle 2593 and written whole leaves ``sts_busy`` low in cycle 2598 while
beat 1 has not come::

    BENCH FAIL source: sts_busy drops with 1 tones and 0 beat 0 held since cycle 11 at cycle 18
    BENCH FAIL source: sts_busy drops with 0 tones and 1 beat 0 held since cycle 2593 at cycle 2598
    BENCH FAIL beat_wait: sts_busy drops with 0 tones and 1 beat 0 held since cycle 11 at cycle 1267
    BENCH FAIL sink: sts_busy drops with 1 tones and 0 beat 0 held since cycle 11 at cycle 18
    BENCH FAIL reset: sts_busy drops with 1 tones and 0 beat 0 held since cycle 11 at cycle 18
    BENCH FAIL reset: sts_busy drops with 1 tones and 0 beat 0 held since cycle 2667 at cycle 2674
    BENCH FAIL short_reset: sts_busy drops with 1 tones and 1 beat 0 held since cycle 349 at cycle 356
    BENCH FAIL: runs source-1 source-2 beat_wait-1 sink-1 reset-1 reset-2 short_reset-3

Workload, scales, sink seeds 2 and 3 and framing pass on 1.1, because there
the next beat 0 always stands in the input register when a tone moves on.
At the top the drop shows wherever a tone passes the block alone::

    BENCH FAIL workload: sts_busy drops with tone 0 held at 85.900 ns (core cycle 95)
    BENCH FAIL reset_core: sts_busy drops with tone 55 held at 644.026 ns (core cycle 709)
    BENCH FAIL: runs workload-1 reset_core-1

Release 1.2 passes
------------------

All twelve partition runs and the three top runs pass::

    run workload: sts_busy checked in 47611 cycles (47302 high), 1 rises, 1 falls after the last beat, 0 after a reset
    run source: sts_busy checked in 18267 cycles (16805 high), 7 rises, 7 falls after the last beat, 0 after a reset
    run beat_wait: sts_busy checked in 15035 cycles (14726 high), 1 rises, 1 falls after the last beat, 0 after a reset
    run reset: sts_busy checked in 17928 cycles (17054 high), 25 rises, 1 falls after the last beat, 24 after a reset
    run short_reset: sts_busy checked in 17458 cycles (17042 high), 25 rises, 1 falls after the last beat, 24 after a reset
    BENCH PASS: all 12 runs of sqrd_engine_tb

    run workload: sts_busy checked high in 2908 cycles for 701 tones and low in 264 cycles, 2 falls after the block emptied, 1 after core resets
    run random: sts_busy checked high in 2113 cycles for 360 tones and low in 131 cycles, 1 falls after the block emptied, 1 after core resets
    run reset_core: sts_busy checked high in 8158 cycles for 348 tones and low in 1680 cycles, 43 falls after the block emptied, 43 after core resets
    BENCH PASS: all 3 runs of sqrd_top_tb

The other seven top runs of sign-off's list (block8, backpressure, random
seed 2, framing, numeric, reset_est, reset_both) also pass with the strict
check. Both benches were built with Verilator 5.046 as well (``--binary
--timing``, and the random start state with seeds 11 to 13 of sign-off's
reset runs). The partition runs workload, reset, short_reset and beat_wait
and all ten top runs passed there.

We tightened each bound of the top check by one cycle on release 1.2 to
see what it holds. Requiring ``sts_busy`` six cycles after the last detector
beat fails all three runs (``sts_busy falls 6 cycles after the last detector
beat in core cycle 220``), and requiring it low six cycles after
``core_rst_n`` falls fails at the power-up reset. Requiring the empty block
low after six cycles instead of seven still passes.

Mutants
-------

Each mutant is a patch on release 1.2's ``sqrd_ingress.sv`` in a scratch
copy (build/bench_1_2/mutants/patches), judged by the twelve strict
partition runs. Every one is caught::

    ENGINE_BENCH_FILE=build/release_1_2/src/tb/sqrd_engine_tb.sv \
    ENGINE_BENCH_CASES=build/release_1_2/src/tests/cases \
    scripts/run_mutants.sh build/release_1_2/src build/bench_1_2/mutants/runs \
      check-engine-bench build/bench_1_2/mutants/patches/*.patch

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs failed
     - First failure
   * - no_half_held
     - ``half_held`` left out of ``holding``
     - 3 of 12
     - source: drops, beat 0 in cycle 1021, at 1026
   * - half_held_or_late
     - ``half_held`` one cycle late in ``holding``
     - 3 of 12
     - source: drops, beat 0 in cycle 1021, at 1026
   * - half_held_inverted
     - ``half_held`` takes ``!beat_first``
     - 12 of 12
     - workload: falls late, last beat in cycle 47313
   * - half_held_sticky
     - ``half_held`` set at every beat and never cleared
     - 12 of 12
     - workload: falls late, last beat in cycle 47313
   * - half_held_no_reset
     - reset of ``half_held`` removed
     - 12 of 12
     - workload: unknown at cycle 12
   * - half_held_no_reset_init
     - as above, starting at 0
     - 3 of 12
     - reset: rises early, beat 0 in cycle 835
   * - no_square_term
     - last-column square left out of ``holding``
     - 5 of 12
     - source: drops, beat 0 in cycle 11, at 18
   * - square_not_last
     - square term on every column but the last
     - 5 of 12
     - source: drops, beat 0 in cycle 11, at 18
   * - no_input_valid
     - input register left out of ``holding``
     - 12 of 12
     - workload: rises late, beat 0 in cycle 11
   * - no_beat_valid
     - beat register left out of ``holding``
     - 12 of 12
     - workload: drops, beat 0 in cycle 11, at 14
   * - holding_late
     - ``holding`` registered once more
     - 12 of 12
     - workload: rises late, beat 0 in cycle 11

The unmutated copy passes all twelve runs first, as the script requires.

The top's rise bound
--------------------

The first version of the top bench opened a tone's window only at a rise of
``sts_busy`` seen after its beat 0, or 40 cycles after its beat 1, so a
late rise at an idle block, or a gap before the window opened, went
unnoticed. The crossing is deterministic in simulation: the write pointer
changes at the ``est_clk`` edge, passes two synchronizer stages and the FIFO
head, and the parser holds beat 0 from the fourth ``core_clk`` edge after it.
Five status stages more put ``sts_busy`` high from the ninth edge, which the
bench, sampling at the edge, reads at the tenth.

We measured it before writing the rule: a scratch copy of the bench
counted, for every beat 0 taken while ``sts_busy`` was low, the
``core_clk`` edges up to the first one that read it high. Over all nine top
tests with seeds 1 and 2 (18 runs, 576 such beats) the count was 10 every
time, and no ``core_clk`` edge fell at the instant of such an ``est_clk``
edge. A ``core_clk`` edge at that instant samples the pointer from before
the write in the simulator, so the bench counts only later edges.

The bench now requires ``sts_busy`` high from the tenth edge after every
beat 0 that is not dropped by a reset or in doubt, whether or not a rise
showed it. With beats waiting ahead of it in the FIFO the parser holds a
tone, so ``sts_busy`` is already high; the bench does not model the FIFO.
The interface, section Release 1.2, gives the same bound.

On release 1.2 the new bench passes all nine tests with seeds 1 and 3 (18
runs); in the workload run 696 of the 701 tones came due by the bound
before a rise showed them::

    run workload: sts_busy checked high in 3082 cycles for 701 tones (696 of them due 10 core_clk edges after beat 0 before a rise showed them) and low in 264 cycles, 2 falls after the block emptied, 1 after core resets

On release 1.1 it fails the same two of three runs as before, now with the
edge count::

    BENCH FAIL workload: sts_busy is low with tone 0 held, 20 core_clk edges after its beat 0 was taken at 85.900 ns (core cycle 95)
    BENCH FAIL reset_core: sts_busy is low with tone 55 held, 19 core_clk edges after its beat 0 was taken at 644.026 ns (core cycle 709)

Four hand mutants of the top's busy sources, each in a scratch copy of
release 1.2's RTL, judged by workload, random seed 1 and reset_core with
the first and the new top bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First bench
     - New bench
   * - parser_no_beat0
     - ``sqrd_parser.sv``: ``busy = hold_beat1 || out_valid``
     - passes all three (survives)
     - fails all three: low with tone 0 held, 10 edges after its beat 0
   * - status_late
     - ``sqrd_status.sv``: column 0 delayed one cycle more
     - passes all three (survives)
     - fails all three: low with tone 0 held, 10 edges after its beat 0
   * - scatter_no_main
     - ``sqrd_scatter_stage.sv``: ``busy = skid_valid``
     - fails 2 of 3
     - fails 2 of 3: low with tone 0 held, 14 edges after its beat 0
   * - gather_no_out
     - ``sqrd_gather_stage.sv``: ``busy = skid_valid``
     - fails 2 of 3
     - fails 2 of 3: falls 3 cycles after the last detector beat

The first two are the late rises that the first bench let through. The
random run passes the last two in both benches: its tones reach a partition
while another tone keeps ``sts_busy`` high.

Open points
-----------

* The interface says the top shows a tone "until seven cycles after its last
  detector beat is transferred". The RTL holds ``sts_busy`` up to five
  cycles after it and lets it fall in the sixth, as the five-cycle rule of
  the same section gives (workload run: last detector beat in core cycle
  220, ``sts_busy`` low in core cycle 226). The top bench takes five cycles
  for the window and seven as the latest fall, so the sentence should say
  that ``sts_busy`` falls at most seven cycles after the last beat.
* The bench reads the rise bound from the crossing as the simulator runs it.
  In silicon the synchronizer may take one ``core_clk`` edge more or less
  when the edges come close; the bench and the interface speak of the RTL.
* The eleven mutants of the ingress were judged by the partition bench only,
  and the four of the top's sources by the top bench only.
