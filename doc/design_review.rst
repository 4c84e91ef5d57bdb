Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
came later, also from reading, with nothing run. Each row below gives the
failing case as found, its severity, what we changed, and the test or run that
now covers it. Cases 1 to 6 are from the first round, 7 to 10 from the second,
11 to 13 from writing the specification, and the rest from closing and
handing off the layouts. Rows 17 to 24 come from the review of the release
1.1 change, made on the changed plan before its RTL by reading and working
cases through it, and row 25 from the bench of the partition alone. Rows
26 to 37 come from the review of the release 1.4 scan plan, made on the
changed plan before its RTL patch and ECO landed, by reading it against the
requirements and working cases through it with nothing run. Row 19 is open,
release 1.2 closes row 25 and release 1.4 closes row 15.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The recursion count left out the issue cycles and the column update. At
       two lanes with three columns left, the next selection came at cycle 18
       and the updated columns, read back through the store, at cycle 21 or
       22, against a loop budget of 16.
     - serious
     - The two tones' working columns sit in a register file loaded once from
       the store, and the update output is forwarded into the lanes, so no
       store access is on the loop. The schedule is a cycle table checked by
       the cycle-level model before the scheduler was written.
     - ``model/sqrd_schedule.py``; the recursion assertion in the scheduler;
       the workload run's ``tone_cycles``
   * - 2
     - Swapping store banks a whole block at a time broke the two-tone
       interleave. At 8 tones per block a partition gets one tone a block and
       the third tone waits until cycle 70, giving 36 cycles a tone. At 512
       the last tone of each block runs alone.
     - serious
     - The store has 128 tone slots and a slot's bank is its parity, so the
       two tones in flight always use different banks. Blocks no longer
       decide where a tone is stored.
     - bench runs ``workload`` (512 tones a block) and ``block8``, each held
       to 32 cycles a tone
   * - 3
     - Three lanes cannot reach one tone every 64/3 cycles. Two tones in flight
       would each have to finish within 42.7 cycles, the chain alone is about
       44, and three output beats a tone cap the block at 366.7 M tones per
       second against the 412.5 M that three lanes need.
     - serious
     - ``LANES`` is fixed at 2, inside the range that the requirements allow.
       The first synthesis counts the partition against its 27,000-cell
       estimate.
     - ``FIGURE lanes``; runs/synth_first.rst
   * - 4
     - A reset of one domain in mid-tone misframed every later tone. The parser
       kept "beat 0 received" across an estimator reset and paired the next
       tone's beat 0 with it.
     - serious
     - Every estimate beat carries a ``first`` bit and the parser holds a tone
       until both beats are in, so no half tone reaches a partition. A beat 1
       without a beat 0 is dropped and flagged. Either reset clears the
       parser's beat state and block count and puts it in resync. The
       interface document lists which beats each reset drops.
     - bench reset runs, with each reset alone and both together at the
       minimum length, swept over the cycles of a beat's crossing
   * - 5
     - A rank-deficient channel drove a running norm negative. Two equal
       full-scale columns left -4096 after one upward rounding, and the
       reciprocal square root of a negative number or a wrapped compare
       followed.
     - minor
     - An updated norm is clamped at zero, the reciprocal square root of zero
       saturates, equal norms go to the lowest column index, and each case
       is flagged in the result header and on ``sts_*``.
     - directed cases in tests/cases (equal columns, zero column, full scale,
       equal norms), bench run ``numeric``
   * - 6
     - The locked cell counts are twice the estimates, and the size check
       allows 1.5 times that.
     - minor
     - No change. The locked count is a ceiling against a runaway netlist.
       Our own count reports each level against 27,000 and 14,000 cells, and
       the plan corrects an estimate where the design, built as planned, is
       off it.
     - runs/synth_first.rst; the 1.0 target table in doc/releases.rst
   * - 7
     - An estimator reset in mid-block cleared the block count, so the next
       tone went to partition 0 while the gather still waited on partition 3.
       The output order stayed rotated from then on, and a pause left the
       gather waiting forever.
     - serious
     - The scatter and gather partition pointers are separate from the block
       count and only a core reset clears them. Block start and end marks
       travel with the tone.
     - bench reset runs (estimator reset in mid-block, order checked after it)
   * - 8
     - The recursion budget left out the reciprocal square root. At about 7
       cycles after selection, plus 3 to square it, a tone took about 68
       cycles, so two tones in flight gave 34 cycles a tone against 32.
     - serious
     - The reciprocal's latency is in the cycle table. A new tone starts every
       32 cycles on a modulo schedule, and its load, first selection and
       first reciprocal overlap the last normalization of the tone it
       replaces.
     - ``model/sqrd_schedule.py``; bench runs ``workload`` and ``block8``
   * - 9
     - No legal block length fitted a 3,276-tone carrier, since lengths had
       to be multiples of 8, so a carrier's last block ran into the next
       carrier and a new scaling came late.
     - serious
     - Any length from 1 to 512 is legal. The partition pointers run on
       across blocks, and the block end mark travels with the last tone.
     - bench run ``framing`` (468 and 1 tones a block)
   * - 10
     - After a core reset alone neither stream could find its framing again.
       The parser took the estimator's next tone as tone 0 of a block, and a
       result cut after one beat was completed with beats of the next tone.
     - serious
     - The estimate header has a ``block_start`` bit and the parser discards
       tones after either reset until one is seen. The detector header has a
       beat number and block start and end bits on every beat.
     - bench reset runs and run ``framing``
   * - 11
     - The scatter stops behind any partition that is not ready and the
       gather takes the partitions strictly in turn. With a partition that
       took a beat only when its store port was free and held one output
       beat, the block measured 33.5 cycles a tone, and some gather phases
       left a partition at 64.
     - serious
     - A partition takes an input beat at least every second cycle while it
       has room and buffers a whole tone of output. The interface document
       states both as rules of the partition ports.
     - bench runs ``workload`` and ``block8`` (32 cycles a tone)
   * - 12
     - The partition's ``in_ready`` depended through logic on ``in_data`` and
       its reset input, and ``out_valid`` on the reset input. With 450 ps
       outside the partition on each side, these port-to-port paths missed
       setup by 60 to 90 ps in every placement.
     - serious
     - Every output of the partition comes from a flop, and the reset is
       registered once inside. The interface document notes the registered
       ports.
     - runs/signoff_engine.rst (engine1 against engine2)
   * - 13
     - The interface left open several cases where requests meet: a
       configuration beat between the two beats of a block's first tone, a
       beat of unknown type between the beats of a tone, a pending
       configuration across an estimator reset, and a block started by
       overrun.
     - minor
     - Each outcome is now stated in the interface document and checked by
       the bench.
     - bench runs ``framing`` and ``random``
   * - 14
     - The partition's timing views were written without the wires, so they
       gave the partition's outputs up to 194 ps too early and its inputs too
       much hold margin, and the top's clock tree was balanced against them.
     - serious
     - The views are written from the extracted database with the wires, the
       top was rebuilt on them, and flat timing compares every partition
       port with the views.
     - ``make check-flat``, runs/partition_views.rst
   * - 15
     - The top's scan chains 0 to 3 run through all eight partitions, 11,520
       flops each, while chains 4 and 5 hold 1,608 and 4,031. A pattern takes
       115.2 us to shift at 100 MHz.
     - minor, closed in 1.4
     - Release 1.4 gives every partition chain its own top ports and cuts the
       top's ``core_clk`` flops into three chains, so that no chain is longer
       than one partition chain (plan, Top level, Scan).
     - ``make check-chains-1_4``, ``make check-scan-1_4``; in run
       release_1_4 36 chains, the longest 1,644 flops, each in one clock
   * - 16
     - A running norm is downdated and never recomputed from its working
       column. On ill-conditioned tones it falls below the true norm or to
       zero, and q then has the wrong length (largest entry of Q^H Q - I up
       to 31, 13 of 20,000 uniform tones clamp a norm).
     - serious
     - Fixed in release 1.1: every norm is taken from its working column
       (the plan, section Column norms). The candidates are options of the
       model; only ``exact`` meets both accuracy targets. Worst entry of
       Q^H Q - I 1.0, no clamp in either test set.
     - ``model/accuracy.py --norms exact --against reference``,
       runs/accuracy_variants.rst
   * - 17
     - Release 1.1 adds about 860 flops, as the plan first counted (the flop
       list adds up to 980), and the frozen outline then holds the partition
       at about 54% placed and 57% routed, outside the floorplan check's
       window of 45.6% to 53%.
     - serious
     - The outline and pins are frozen for the ECO, so utilization is
       reported rather than held: 55.1% placed and 57.1% routed, with 815
       more flops at synthesis. The partition routes clean and meets timing;
       [frozen] holds the outline and pins. The plan's area section gives the
       measured figures.
     - sign-off of ``sqrd_engine_eco``, runs/release_1_1.rst
   * - 18
     - A tone of 1.1 is done at offset 95 instead of 71, so block8's slowest
       tone takes about 231 cycles, above the interface's limit of 224.
     - serious
     - The limit is 248 cycles for release 1.1, which keeps 1.0's margin
       above the slowest tone (230 measured) and still catches a missed slot.
     - bench runs ``workload`` and ``block8``; the interface, section
       Release 1.1
   * - 19
     - The requirements give the recursion bound "since each partition
       interleaves only two tones"; release 1.1 interleaves three.
     - serious, open
     - No two-tone table exists for any candidate that meets the accuracy
       targets (``model/schedule_search.py``). The bound itself holds (6
       cycles measured). The three-tone interleave needs the acceptance of
       the requirements' owner.
     - ``make check-recursion`` on the ECO, the plan, section Column norms
   * - 20
     - The interface still defined Q and R by the model's default arithmetic
       (1.0), and described ``norm_clamp`` as a live flag.
     - serious
     - The interface names ``norms="exact"`` for release 1.1, states that
       bit 251 and ``sts_norm_clamp`` are always 0, and gives the new
       accuracy and latency tables.
     - the interface, section Release 1.1
   * - 21
     - The plan's reads by index let record index 3 read as taken and as
       record 2; with four records the fourth tone after reset would never
       start and every fourth tone would leave with record 2's R.
     - serious
     - Both rules fall away in 1.1; the scheduler admits on the busy bit of
       each of the four records and egress reads each record by a constant
       index.
     - every bench run (the fourth tone after reset passes)
   * - 22
     - ``norm_clamp`` is constant in 1.1, so coverage and mutants of its path
       cannot be met.
     - minor
     - The partition drives ``sts_norm_clamp`` low, listed as a constant
       output; coverage and mutants of the ECO passed with it (see the
       sign-off record).
     - sign-off of ``sqrd_engine_eco``
   * - 23
     - The plan cited a table search that was not in the repository, and the
       cycle model rejected the 1.1 table.
     - minor
     - ``model/schedule_search.py`` is committed and regenerates the table;
       ``python3 model/sqrd_schedule.py 1.1`` checks it.
     - ``python3 model/sqrd_schedule.py 1.1``
   * - 24
     - The plan gave 6 cycles of recursion for step 2.
     - minor
     - Corrected: 6, 4 and 3 cycles for steps 0 to 2, counted to the
       selection's result.
     - ``make check-recursion`` on the ECO
   * - 25
     - The partition's ``sts_busy`` falls for one cycle while a lone tone
       moves from the beat register to its waiting register, although the
       interface calls it high while the partition holds a tone. Found by
       the bench of the partition alone, in 1.0 and 1.1.
     - minor, closed in 1.2
     - Not changed in 1.1. Release 1.2 holds ``sts_busy`` while a beat 0
       waits for its beat 1 and in the cycle between the beat register and
       the waiting register, and the benches check it cycle by cycle (1.1
       fails them).
     - ``make check-engine-bench-1_2``, ``make check-top-bench-1_2``
   * - 26
     - The scan pins of ``u_engine1`` and ``u_engine5`` lie under the M7 band
       at 229.376 to 233.472 um, and two M7 straps stand over those of
       ``u_engine2`` and ``u_engine6``, so a north or south net cannot rise to
       M7 above its partition pin.
     - serious
     - A north or south pin stands on the nearest free M7 track outside the
       bands and straps, and its net steps sideways on M6 over the partition,
       where the top's M6 holds only straps.
     - the router's DRC count and sign-off's routing and DRC checks of
       ``sqrd_top_1_4``; the pin sides check of the top's final DEF
   * - 27
     - A north or south net is one 133 um M7 run with no cell rows under it,
       and the plan named no driver for it.
     - serious
     - The ports keep the driving cell (BUFx4) and load (4 fF) of every top
       port, and the ECO buffers a new scan net in the spine wherever slew or
       capacitance needs it.
     - sign-off's slew, capacitance and fanout checks of ``sqrd_top_1_4``
   * - 28
     - Hold from a ``scan_in`` port to a partition's first flop, and at the
       two cuts of the ``core_clk`` chain, fails at FF by about the clock
       insertion delay, since in release 1.3 these flops were fed by other
       flops of the same tree.
     - serious
     - The ports are timed against the clocks' mean arrival with a minimum
       delay of 0, as before. The ECO adds hold buffers in the spine beside
       each pin group, with every release 1.0 cell locked.
     - hold at FF in ``shift`` in sign-off of ``sqrd_top_1_4``; the buffer
       count in runs/top_scan_eco_1_4.rst
   * - 29
     - "Nearest edge" is not defined where edges tie, as they nearly do at the
       ends of chains 33 to 35 in the spine.
     - minor
     - The edge is the nearest by straight distance from the chain end, and
       the plan's chain table gives the resulting edge of every port.
     - the pin sides check against the plan's table
   * - 30
     - The plan gave no timing for the scan ports in ``func``.
     - minor
     - They keep the budget of releases 1.0 to 1.3, 200 ps outside against
       the mean clock arrival, now on all 72 ports.
     - ``func`` timing in sign-off of ``sqrd_top_1_4``
   * - 31
     - The change of ``scan_en`` between ``shift`` and ``func`` is not timed.
     - minor
     - ``scan_en`` is static in each mode. In ``func`` it is bounded at 909
       ps from the port to every SE and clock gate pin, so it settles within
       a tenth of a shift cycle. The tester must change it at least one shift
       cycle before a capture edge. The plan and the integration notes say
       so.
     - ``func`` timing in sign-off of ``sqrd_top_1_4`` (the bound on
       ``scan_en``)
   * - 32
     - The rule that no chain ends on a synchronizer's first stage was applied
       only at the two cuts, and moving a cut by one flop may land on another
       first stage.
     - serious
     - Every chain end is checked, and a cut moves towards its chain's start
       until the part ends on no first stage.
     - ``make check-chains-1_4``, which fails on such an end
   * - 33
     - The chain table gave ranges, no inversion, and the top's flop counts
       disagreed between sections.
     - minor
     - The table gives every chain's exact length and inversion as traced on
       the final netlists.
     - ``make check-chains-1_4``
   * - 34
     - The ECO's scope left out the nets between partitions of releases 1.0
       to 1.3 and the cells on them.
     - minor
     - The ECO reconnects those nets to the new ports and reuses their cells
       where they serve. The record lists every cell added or removed, and
       [frozen] lists any removed cell with its reason.
     - [frozen] of ``sqrd_top_1_4``; runs/top_scan_eco_1_4.rst
   * - 35
     - Eight scan ports change edge, and the interface and integration notes
       did not follow.
     - minor
     - doc/interface.rst and doc/integration.rst give the 72 ports, their
       chains and edges, and say what changed since release 1.3.
     - the hand-off LEF of release 1.4 (``make views-1_4``)
   * - 36
     - The checks of the floorplan and of the chains still held six chains
       and two pin sides.
     - minor
     - The pin sides check and the chain check follow the plan's table, and
       each was seen to fail on a wrong input.
     - ``make check-chains-1_4``, the top's floorplan check in the 1.4 stages
   * - 37
     - The top's ``shift`` timing may read a partition view without checks at
       ``scan_in``, which would hide the hold paths of row 28.
     - none
     - No fault. The partition's views are written with ``scan_en`` free,
       and carry setup and hold checks at every ``scan_in`` pin against
       ``core_clk`` (read in the 1.3 fast view).
     - ``shift`` timing in sign-off of ``sqrd_top_1_4``
