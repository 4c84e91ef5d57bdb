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
15 and 19 are open, and release 1.2 closes row 25.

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
     - minor, open
     - Ending chains 0 to 3 at the row boundary gives ten chains of at most
       5,760 flops and halves the shift time, but adds four scan inputs and
       four outputs, which changes the interface. Not made.
     - the plan, Top level, section Scan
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

