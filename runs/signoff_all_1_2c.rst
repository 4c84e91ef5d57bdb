Whole sign-off of all three releases, third run
===============================================

Run signoff_all_1_2c is ``make signoff SIGNOFF_FLAGS=--release`` in one
piece, from a clean checkout of commit 2fa9d3b (build folder empty, the
locked limits beside the clone, nothing in the checkout changed during the
run), from 15:22:43 to 19:01:01 UTC (3 h 38 min, exit 0). Nothing else ran
on the machine during the run. It rebuilt releases 1.0, 1.1 and 1.2 to GDS,
ran ``signoff`` on all six configurations with the release bars, ran each
release's own checks after its runs and the six register-by-register proofs
one at a time beside the runs, and compared the results with
signoff/pending, which is empty at this commit.

Against the second run (signoff_all_1_2b, commit 37352bf) this commit proves
the synthesized netlists of releases 1.1 and 1.2 in two jobs through their
final netlists (runs/equiv_registers_1_2.rst). The RTL, patches,
constraints and layout scripts are those of release 1.2 (commit 1f959ec),
with release 1.1's top reading partition views written from its sign-off
parasitics since d61e497.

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
     - 890 s
   * - sqrd_top (1.0)
     - SIGNOFF PASS, 30 passed
     - not applicable
     - 2,075 s
   * - sqrd_engine_eco (1.1)
     - SIGNOFF PASS, 30 passed
     - 4 of 4, 260 s
     - 728 s
   * - sqrd_top_eco (1.1)
     - SIGNOFF PASS, 31 passed
     - 2 of 2, 86 s
     - 2,443 s
   * - sqrd_engine_1_2
     - SIGNOFF PASS, 30 passed
     - 7 of 7, 323 s
     - 820 s
   * - sqrd_top_1_2
     - SIGNOFF PASS, 31 passed
     - 2 of 2, 78 s
     - 2,318 s

Lock, goals and record passed on all six, and levels on the three tops.
Every report names ``antenna``, ``rebuilt`` and ``faults`` (and ``frozen``
for 1.0, ``levels`` for the partitions) as not applicable.

Excerpt of the run's output::

    SIGNOFF PASS sqrd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sqrd_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sqrd_engine_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    ...
    own checks: 32 passed, 0 open, 0 failed

Figures (from each configuration's report.json of this run):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS (ps)
     - Hold FF (ps)
     - Utilization
     - IR drop
     - Power
   * - sqrd_engine (1.0)
     - +25.5
     - +12.7
     - 52.1%
     - 0.22%
     - 43.6 mW
   * - sqrd_top (1.0)
     - +55.7
     - +8.5
     - 82.2%
     - 1.17%
     - 356 mW
   * - sqrd_engine_eco (1.1)
     - +19.9
     - +13.8
     - 56.6%
     - 0.25%
     - 45.2 mW
   * - sqrd_top_eco (1.1)
     - +55.7
     - +8.5
     - 82.2%
     - 1.22%
     - 369 mW
   * - sqrd_engine_1_2
     - +19.9
     - +13.8
     - 56.6%
     - 0.25%
     - 45.2 mW
   * - sqrd_top_1_2
     - +55.7
     - +8.5
     - 82.2%
     - 1.22%
     - 369 mW

[frozen] of sqrd_engine_1_2 against the routed 1.1 partition: 55 cells
added, 5 removed, 0 resized, 0 moved, 92 nets rerouted. Both 1.1 and 1.2
tops: 0 cells added, removed or resized. DRC: 0 violations on every level.

Own checks
----------

All 32 own checks passed, the six register proofs among them:

.. list-table::
   :header-rows: 1

   * - Release
     - Checks
   * - 1.0
     - ``check-fourstate``, ``check-fourstate-netlist``, ``check-recursion``,
       ``check-scan``, ``check-slvt``, ``check-flat``, ``check-macros``,
       ``check-equiv-registers``, ``check-equiv-registers-final``
   * - 1.1
     - ``check-fourstate-eco``, ``check-fourstate-netlist-eco``,
       ``check-recursion-eco``, ``check-scan-eco``, ``check-slvt-eco``,
       ``check-engine-bench-eco``, ``check-flat-eco``, ``check-top-frozen``,
       ``check-macros-eco``, ``check-equiv-registers-eco`` (two jobs: 6,573
       registers, 13,801 points in 296 s and 13,743 in 8 s),
       ``check-equiv-registers-final-eco``
   * - 1.2
     - ``check-engine-bench-1_2``, ``check-top-bench-1_2``,
       ``check-fourstate-1_2``, ``check-fourstate-netlist-1_2``,
       ``check-recursion-1_2``, ``check-scan-1_2``, ``check-slvt-1_2``,
       ``check-flat-1_2``, ``check-top-frozen-1_2``, ``check-macros-1_2``,
       ``check-equiv-registers-final-1_2``, ``check-equiv-registers-1_2``
       (two jobs: 6,574 registers, 13,803 points in 228 s and 13,745 in 9 s)

The six proofs ran one at a time beside the sign-off runs, from 15:39 to
16:10 UTC.

Stage times
-----------

On this machine (15 cores, 47 GB), with nothing else running:

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to (UTC)
     - Minutes
   * - build of all layouts (synthesis, 1.0 partition and top, 1.1
       partition and top, 1.2 ECO)
     - 15:22:43, 15:39:49
     - 17.1
   * - sign-off sqrd_engine, sqrd_top
     - 15:39:49, 16:38:18
     - 23.7, 34.6
   * - own checks of 1.0 (proofs aside)
     - 16:38:18, 16:39:52
     - 1.6
   * - sign-off sqrd_engine_eco; views of the 1.1 partition and the 1.1 top;
       sign-off sqrd_top_eco
     - 16:39:52, 17:47:56
     - 23.8, 3.6, 40.7
   * - own checks of 1.1 (proofs aside)
     - 17:47:56, 17:50:47
     - 2.9
   * - sign-off sqrd_engine_1_2; views of the 1.2 partition and the 1.2 top;
       sign-off sqrd_top_1_2
     - 17:50:47, 18:58:25
     - 25.8, 3.2, 38.6
   * - own checks of 1.2, verdict
     - 18:58:25, 19:01:01
     - 2.6
   * - register proofs beside the runs (six, one at a time)
     - 15:39, 16:10
     - 31
   * - the whole run
     - 15:22:43, 19:01:01
     - 218.3

Layouts against the working tree
--------------------------------

The final DEF of every level of the three releases, the final 1.2
partition netlist and the synthesized netlists (1.0 partition and top, 1.1
and 1.2 partitions) equal those of the working tree's build byte for byte
(SHA-256, compared after the run).

Views after the run
-------------------

In the same checkout, after the run ended (19:05 to 19:19 UTC): ``make -j4
views-1_2`` wrote the hand-off views of both levels, and ``make -j4
check-views-1_2`` read them back and failed, on the same three shift-mode
figures as in the earlier runs:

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

Continuous integration
----------------------

``.ci/run`` with an empty HOME in a fresh clone of commit 5e83332 (a run
record after 2fa9d3b), after the whole run and the view read-back, with
nothing else running (run ci_local_c): 12 passed, 0 failed, from 19:21:09 to
19:47:58 UTC (26.8 minutes, of which the package step took a few seconds).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``function-engine-1_2``, ``function-top-1_2``
     - 103 s, 106 s
   * - ``synth-engine``, ``synth-top`` (release 1.0)
     - 68 s, 17 s
   * - ``early-top``
     - 75 s
   * - ``eco-engine-final`` (release 1.1's partition to its final layout)
     - 297 s
   * - ``r12-synth-engine``, ``r12-engine-patch``
     - 119 s, 29 s
   * - ``early-engine-1_2`` (the placed patch)
     - 190 s
   * - ``check-equiv-registers-patch-1_2`` (6,574 of 6,574 registers)
     - 589 s
   * - ``check-engine-bench-1_2``, ``check-recursion-1_2``
     - 9 s, 1 s

The register proof of the placed patch took 589 s here and 309 s in the
earlier timing run (ci_local, under load), so the checker's time on the same
proof varies by a factor of two; without it CI takes about 17 minutes. A
rerun of that proof alone in the same clone on eight threads instead of four
took 435 s (19:56 to 20:04 UTC), so more threads do not bring it down
reliably, and CI keeps four. CI is above the 20 minutes it aims at. Running
independent steps side by side would shorten it (the longest chain, release
1.0 synthesis, the 1.1 partition, the patch and its proof, is about 16
minutes); that was not tried.

Not done
--------

* The GDS files were not compared with the working tree's (they carry time
  stamps).
