Whole sign-off of all three releases, fourth run
================================================

Run signoff_all_1_2d is ``make signoff SIGNOFF_FLAGS=--release`` in one
piece, from a clean checkout of commit dea6222 (build folder empty, the
locked limits beside the clone, nothing in the checkout changed during the
run), from 20:58:35 to 00:37:18 UTC (3 h 39 min, exit 0). Nothing else ran
on the machine during the run. It rebuilt releases 1.0, 1.1 and 1.2 to GDS,
ran ``signoff`` on all six configurations with the release bars, ran each
release's own checks after its runs and the six register-by-register proofs
one at a time beside the runs, and compared the results with
signoff/pending, which is empty at this commit.

Against the third run (signoff_all_1_2c, commit 2fa9d3b) this commit
changes two things that the run reads: release 1.2's top bench requires
``sts_busy`` from the tenth ``core_clk`` edge after the ``est_clk`` edge
that takes a tone's beat 0 (runs/busy_strict.rst, section The top's rise
bound), and CI runs in lanes (scripts/ci_run.sh, runs/ci_lanes.rst), which
``make signoff`` does not use. RTL, patches of the RTL, constraints and
layout scripts are those of release 1.2 (commit 1f959ec).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (release bars judged)
     - [frozen]
     - DRC
   * - sqrd_engine (1.0)
     - SIGNOFF PASS, 29 passed
     - not applicable
     - 921 s
   * - sqrd_top (1.0)
     - SIGNOFF PASS, 30 passed
     - not applicable
     - 2,437 s
   * - sqrd_engine_eco (1.1)
     - SIGNOFF PASS, 30 passed
     - 4 of 4, 295 s
     - 785 s
   * - sqrd_top_eco (1.1)
     - SIGNOFF PASS, 31 passed
     - 2 of 2, 66 s
     - 2,038 s
   * - sqrd_engine_1_2
     - SIGNOFF PASS, 30 passed
     - 7 of 7, 305 s
     - 766 s
   * - sqrd_top_1_2
     - SIGNOFF PASS, 31 passed
     - 2 of 2, 90 s
     - 2,311 s

Excerpt of the run's output::

    SIGNOFF PASS sqrd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sqrd_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sqrd_engine_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    ...
    own checks: 32 passed, 0 open, 0 failed
    exit 0

Figures (from each configuration's report.json of this run), the same as in
signoff_all_1_2c:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS (ps)
     - Hold FF (ps)
     - Utilization
     - IR drop
     - Power
     - Mutants, all / control
   * - sqrd_engine (1.0)
     - +25.5
     - +12.7
     - 52.1%
     - 0.22%
     - 43.6 mW
     - 96.7% / 85%
   * - sqrd_top (1.0)
     - +55.7
     - +8.5
     - 82.2%
     - 1.17%
     - 356 mW
     - 90% / 100%
   * - sqrd_engine_eco (1.1)
     - +19.9
     - +13.8
     - 56.6%
     - 0.25%
     - 45.2 mW
     - 96.7% / 85%
   * - sqrd_top_eco (1.1)
     - +55.7
     - +8.5
     - 82.2%
     - 1.22%
     - 369 mW
     - 93.3% / 100%
   * - sqrd_engine_1_2
     - +19.9
     - +13.8
     - 56.6%
     - 0.25%
     - 45.2 mW
     - 96.7% / 85%
   * - sqrd_top_1_2
     - +55.7
     - +8.5
     - 82.2%
     - 1.22%
     - 369 mW
     - 93.3% / 100%

[frozen] of sqrd_engine_1_2 against the routed 1.1 partition: 55 cells
added, 5 removed, 0 resized, 0 moved, 92 nets rerouted. Both 1.1 and 1.2
tops: 0 cells added, removed or resized. DRC: 0 violations on every level.
The top's mutant score with the new bench is that of the earlier runs: the
drawn mutants of the top do not touch the ``sts_busy`` sources, and the four
hand mutants of those sources are in runs/busy_strict.rst.

Own checks
----------

All 32 own checks passed, the list of signoff_all_1_2c. The six register
proofs passed: 5,758 registers of release 1.0 on the synthesized and final
netlists; 6,573 of release 1.1 and 6,574 of release 1.2 on the final
netlists against the RTL with 29 cut points proved, and their synthesized
netlists against the final netlists (two jobs, chain step). The top bench of
release 1.2, with the rise bound, passed its three runs::

    run workload: sts_busy checked high in 3082 cycles for 701 tones (696 of them due 10 core_clk edges after beat 0 before a rise showed them) and low in 264 cycles, 2 falls after the block emptied, 1 after core resets
    run random: sts_busy checked high in 2170 cycles for 360 tones (357 of them due 10 core_clk edges after beat 0 before a rise showed them) and low in 131 cycles, 1 falls after the block emptied, 1 after core resets
    run reset_core: sts_busy checked high in 8618 cycles for 627 tones (486 of them due 10 core_clk edges after beat 0 before a rise showed them) and low in 1680 cycles, 43 falls after the block emptied, 43 after core resets
    BENCH PASS: all 3 runs of sqrd_top_tb

Sign-off's own bench of ``sqrd_top_1_2`` ran the same bench on all its
tests (14 of 14 items passed, 275 s).

Stage times
-----------

On this machine (15 cores, 47 GB), with nothing else running. The ends are
the times of the files that each stage wrote last:

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to (UTC)
     - Minutes
   * - build of all layouts (synthesis, 1.0 partition and top, 1.1
       partition and top, 1.2 ECO)
     - 20:58:35, about 21:17
     - about 18
   * - sign-off sqrd_engine, sqrd_top, and the own checks of 1.0
     - to 21:41:05, 22:21:55
     - about 24, 41
   * - sign-off sqrd_engine_eco; views of the 1.1 partition and top;
       sign-off sqrd_top_eco; own checks of 1.1
     - to 22:48:01, 23:24:20
     - about 26, 36
   * - sign-off sqrd_engine_1_2; views of the 1.2 partition and top;
       sign-off sqrd_top_1_2; own checks of 1.2 and the verdict
     - to 23:53:14, 00:35:05, 00:37:18
     - about 29, 42, 2
   * - register proofs beside the runs (six, one at a time)
     - 21:17, 21:48:10
     - about 31
   * - the whole run
     - 20:58:35, 00:37:18
     - 218.7

Layouts against the working tree
--------------------------------

The final DEF of every level of the three releases, the final 1.2
partition netlist and the synthesized netlists (1.0 partition and top, 1.1
and 1.2 partitions) equal those of the working tree's build byte for byte
(``cmp``, after the run).

Views after the run
-------------------

In the same checkout, after the run ended (00:37:34 to 00:50:47 UTC):
``make -j4 views-1_2`` wrote the hand-off views of both levels (exit 0),
and ``make -j4 check-views-1_2`` read them back and failed (exit 2) on the
same three shift-mode figures as in the earlier whole runs:

::

    level   mode   side    reference  read back   diff ps  verdict
    engine  func   setup      0.0199     0.0199       0.0  agrees
    engine  func   hold       0.0138     0.0138       0.0  agrees
    engine  shift  setup      7.7542     7.7579       3.7  failed
    engine  shift  hold       0.0138     0.0138       0.0  agrees
    top     func   setup      0.0557     0.0562       0.5  agrees
    top     func   hold       0.0085      0.008      -0.5  agrees
    top     shift  setup      0.3646     0.3646       0.0  agrees
    top     shift  hold       0.0085     0.0157       7.2  failed
    flat    func   setup      0.0108      0.011       0.2  agrees
    flat    func   hold       0.0091      0.008      -1.1  agrees
    flat    shift  setup      0.3642     0.3646       0.4  agrees
    flat    shift  hold       0.0091     0.0138       4.7  failed
    views read-back: 3 problems

The cause, as found before (runs/views_signoff_parasitics.rst): OpenSTA
passes no rising edge through a clock gate whose enable is held at 1, so
the read-back of the shift mode times other paths than sign-off does. The
functional figures agree within 2 ps. ``check-views-1_2`` is not one of the
own checks of ``make signoff``.

[frozen] of the top with the DEF, tried again
----------------------------------------------

The top's [frozen] judges the netlist and ports only, because sign-off
refused the 1.0 DEF as start earlier. After the run we tried again in the
working tree with signoff 1.6d: a scratch copy of
``signoff/sqrd_top_1_2.toml`` (not kept) with ``start`` set to
``build/sqrd_top/6_final.def`` and ``keep`` = netlist, ports, placement,
pins, pin_order, outline and clock_tree, run with ``--only frozen --out
build/frozen_retry/out``. It failed the same way::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself

The release 1.2 top's DEF is byte for byte release 1.0's, so there is no
change for [frozen] to judge; ``make check-top-frozen-1_2`` keeps comparing
the DEF and netlist with 1.0's (it passed in this run).

Not done
--------

* The GDS files were not compared with the working tree's (they carry time
  stamps).
