Whole sign-off of releases 1.0, 1.1 and 1.2
===========================================

Run signoff_all_1_2 is ``make signoff SIGNOFF_FLAGS=--release`` in one piece,
from a clean checkout of commit f0c4f9b, with its build folder empty and
nothing in the checkout changed during the run. It rebuilt releases 1.0, 1.1
and 1.2 to GDS, ran ``signoff`` on all six configurations, then each
release's own checks, with the register-by-register proofs one at a time
beside the sign-off runs, and compared the results with signoff/pending.

Commit f0c4f9b holds release 1.2's design as signed off in run release_1_2
(commit 1f959ec). The commits between them change documents, run records,
the continuous-integration steps, how stage keys are written (through a file
of each process's own, so that two makes cannot read a half-written key) and
the order of the whole sign-off (every layout is built first, and the proofs
run beside the sign-off runs). Every final DEF that the run built is compared
with the working tree's below.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Judged with the release bars
     - DRC
   * - sqrd_engine (1.0)
     - SIGNOFF PASS, 29 passed
     - lock, goals, record
     - 1,148 s
   * - sqrd_top (1.0)
     - SIGNOFF PASS, 30 passed
     - lock, goals, record, levels
     - 3,270 s
   * - sqrd_engine_eco (1.1)
     - SIGNOFF PASS, 30 passed
     - lock, goals, record, [frozen]
     - 1,274 s
   * - sqrd_top_eco (1.1)
     - SIGNOFF PASS, 31 passed
     - lock, goals, record, levels, [frozen]
     - 2,272 s
   * - sqrd_engine_1_2
     - SIGNOFF PASS, 30 passed
     - lock, goals, record, [frozen]
     - 856 s
   * - sqrd_top_1_2
     - SIGNOFF PASS, 31 passed
     - lock, goals, record, levels, [frozen]
     - 2,015 s

Their figures equal those of the earlier runs: partition setup +25.5 ps
(1.0) and +19.9 ps (1.1, 1.2) at SS, hold +12.7 and +13.8 ps at FF; top
setup +55.7 ps and hold +8.5 ps in all three releases; IR drop 0.22% / 1.17%
(1.0) and 0.25% / 1.22% (1.1, 1.2); power 43.6 / 356 mW (1.0) and 45.2 /
369 mW (1.1, 1.2). [frozen] of sqrd_engine_1_2 again gives 55 cells added,
5 removed, 0 resized, 0 moved.

The final DEF of every level, the final 1.2 netlist and the synthesized 1.2
netlist equal the working tree's byte for byte (SHA-256). The GDS files
differ in their time stamps only.

``make signoff`` exited 2. Its own-check verdict (``scripts/check_pending.py
--release``) failed, for two reasons:

* ``check-equiv-registers-eco`` passed, and signoff/pending still had its row
  ("passed, so its row must be removed"). At f0c4f9b this proof ran without
  the cut, and it decided all 6,573 registers in 290 s, where release_1_1
  left 312 undecided after 2,400 s with the same netlist and checker
  (runs/equiv_registers_1_2.rst).
* Three checks stood open in signoff/pending, and a release run allows none:
  ``check-equiv-registers-final-eco`` (1.1 final netlist, no answer after
  2,400 s without the cut), ``check-equiv-registers-1_2`` (358 compare points
  of the synthesized 1.2 partition open after 2,400 s) and ``check-flat-eco``
  (release 1.1's views read ``in_ready`` 10.1 ps from flat timing, tolerance
  10 ps).

Last lines of the run::

    FAIL  check-equiv-registers-eco: passed, so its row in signoff/pending must be removed
    OPEN  check-equiv-registers-final-eco: release 1.1 as released: ...
    OPEN  check-equiv-registers-1_2: 356 compare points of the synthesized 1.2 partition ...
    OPEN  check-flat-eco: release 1.1 as released: ...
    FAIL  3 own checks are open, and a release run allows none
    own checks: 29 passed, 3 open, 2 failed

What changed after the run, in commits d4c8082 and later: release 1.1's two
register proofs read the proved copy of the pair sum and decide every
register (374 s and 611 s in the working tree), so both rows left
signoff/pending. ``check-flat-eco`` and ``check-equiv-registers-1_2`` stay
open, so a whole ``make signoff SIGNOFF_FLAGS=--release`` still fails its
own-check verdict on those two rows. The whole run was not repeated with
these changes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Release
     - Passed
     - Failed
   * - 1.0
     - ``check-fourstate``, ``check-fourstate-netlist``, ``check-recursion``,
       ``check-scan``, ``check-slvt``, ``check-flat``, ``check-macros``,
       ``check-equiv-registers`` (5,758 registers, 33 s),
       ``check-equiv-registers-final`` (29 s)
     - none
   * - 1.1
     - ``check-fourstate-eco``, ``check-fourstate-netlist-eco``,
       ``check-recursion-eco``, ``check-scan-eco``, ``check-slvt-eco``,
       ``check-engine-bench-eco``, ``check-top-frozen``, ``check-macros-eco``,
       ``check-equiv-registers-eco`` (6,573 registers, 290 s, without the cut)
     - ``check-flat-eco`` (listed): every ``in_ready`` port of the eight
       partitions 10.1 ps from flat timing, in both modes, for example
       ``u_engine4/in_ready`` view 156.01 ps, flat 166.11 ps;
       ``check-equiv-registers-final-eco`` (listed): no answer after 2,400 s
   * - 1.2
     - ``check-engine-bench-1_2``, ``check-top-bench-1_2``,
       ``check-fourstate-1_2``, ``check-fourstate-netlist-1_2``,
       ``check-recursion-1_2``, ``check-scan-1_2``, ``check-slvt-1_2``,
       ``check-flat-1_2``, ``check-top-frozen-1_2``, ``check-macros-1_2``,
       ``check-equiv-registers-final-1_2`` (6,574 of 6,574, 479 s)
     - ``check-equiv-registers-1_2`` (listed): 358 compare points open after
       2,400 s, the first of them ``cutd`` of pair sum bits 10 to 15

Stage times
-----------

On this machine (15 cores, 47 GB), with the register proofs on four threads
beside the sign-off runs, and from 05:56 to 06:20 a timing run of ``make ci``
in another checkout beside them:

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to (UTC)
     - Minutes
   * - build of all layouts (synthesis, 1.0 partition and top, 1.1
       partition and top, 1.2 ECO) on 8 threads
     - 03:47:30, 04:06:26
     - 18.9
   * - sign-off sqrd_engine, sqrd_top
     - 04:06:26, 05:29:22
     - 28.1, 54.5
   * - own checks of 1.0 (proofs aside)
     - 05:29:22, 05:31:48
     - 2.4
   * - sign-off sqrd_engine_eco, sqrd_top_eco
     - 05:31:48, 06:43:38
     - 33.6, 37.9
   * - own checks of 1.1 (proofs aside)
     - 06:43:38, 06:46:43
     - 3.1
   * - sign-off sqrd_engine_1_2
     - 06:46:43, 07:11:06
     - 24.4
   * - views of the 1.2 partition from its sign-off run, 1.2 top
     - 07:11:06, 07:13:38
     - 2.5
   * - sign-off sqrd_top_1_2
     - 07:13:38, 07:47:14
     - 33.6
   * - own checks of 1.2, verdict
     - 07:47:14, 07:49:12
     - 2.0
   * - the whole run
     - 03:47:30, 07:49:12
     - 241.7
   * - register proofs beside the runs (six, one at a time)
     - 04:06:32, 05:48:02
     - 101.5

The 1.0 top's DRC took 3,270 s, while two proofs and a test of release 1.1's
proof ran beside it.

Views after the run
-------------------

In the same checkout, after the run ended: ``make -j4 views-1_2`` passed and
``make -j4 check-views-1_2`` failed on the three shift-mode figures that it
had failed on before (3.7, 7.2 and 4.7 ps; 07:49 to 08:02 UTC;
runs/views_signoff_parasitics.rst, section On the whole sign-off run).

Continuous integration
----------------------

``make ci`` from a clean checkout of d4c8082 (run ci_local), while the
whole sign-off ran beside it, took 1,452 s (24.2 minutes) and passed all 12
steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``function-engine-1_2``, ``function-top-1_2`` (sign-off's design and
       bench checks)
     - 115 s, 111 s
   * - ``synth-engine``, ``synth-top`` (release 1.0)
     - 74 s, 18 s
   * - ``early-top``
     - 88 s
   * - ``eco-engine-final`` (release 1.1's partition to its final layout)
     - 358 s
   * - ``r12-synth-engine``, ``r12-engine-patch``
     - 158 s, 29 s
   * - ``early-engine-1_2`` (the placed patch)
     - 182 s
   * - ``check-equiv-registers-patch-1_2`` (6,574 of 6,574 registers)
     - 309 s
   * - ``check-engine-bench-1_2``, ``check-recursion-1_2``
     - 9 s, 1 s

The last CI run on record (commit d9874a3) ran the same steps before the
proof in 771 s and then failed, because its register proof asked for the
final 1.2 netlist, which CI does not build. Those steps took 1,143 s here
under load, so on the CI machine the whole list should take about 16 to 18
minutes; the next CI run measures it.
