Release 1.4: top scan chains
============================

Release 1.4 hands over the partition of release 1.3 byte for byte and
changes only the top's scan chains (design review, row 15). Every partition
chain has ports of its own (chain 4p + c is chain c of ``u_engine``\ p), the
top's ``est_clk`` chain keeps its flops as chain 32, and the top's
``core_clk`` chain is cut into chains 33 to 35. No chain holds more than
1,644 flops, and one pattern shifts in 16.44 us at 100 MHz in place of
131.52 us. The RTL change is eco/1_4/rtl.patch, and the layout change is
made by the ECO stages of flow/top_1_4.mk on the routed release 1.0 top
(runs/top_scan_eco_1_4.rst). The plan (Top level, Scan) was reviewed before
the change, and its faults are rows 26 to 37 of the design review.

Release run
-----------

Run release_1_4 is ``make signoff SIGNOFF_FLAGS=--release`` in one piece,
from a clean checkout of commit 007a3e2 with an empty build folder and the
locked limits beside the clone, from 10:30:12 to 11:43:27 UTC (73.3
minutes, exit 0). CI (run ci_local_g) ran beside it from 10:42 to 10:53;
nothing else ran on the machine but edits of documents.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - From
     - Minutes
   * - synthesis and every layout that 1.4 reads (1.0 to 1.3)
     - 10:30:12
     - 10.9
   * - partition sign-off, ``sqrd_engine_1_4``
     - 10:41:06
     - 17.1
   * - partition views and the top's ECO stages 5_1 to 6_shift
     - 10:58:11
     - 1.3
   * - top sign-off, ``sqrd_top_1_4``
     - 10:59:27
     - 19.8
   * - own checks (benches to ports 0.6, flat timing 16.6, the rest and
       the view read-back 7.0)
     - 11:19:17
     - 24.2

The two register proofs ran beside the sign-off runs from 10:41 and had
ended before the own checks did (RTL job 199 s, netlist job 3 s).

Verdicts:

.. code-block:: text

   SIGNOFF PASS sqrd_engine_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sqrd_top_1_4: 31 passed; not applicable: antenna, rebuilt, faults
   ...
   own checks: 17 passed, 0 open, 0 failed
   exit 0 after 4395 s

Both levels passed with the release bars: lock, goals, record and [frozen]
were judged, and ``levels`` at the top read the partition's passing run.
The partition's [frozen] against the 1.2 final DEF read 0 changes of ports,
pins, pin order and outline. The top's [frozen] against the 1.0 final DEF
read 0 changes of placement, clock tree and outline, with the eight removed
repeaters allowed by name. DRC found no violation at either level.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup at SS, hold at FF (ns)
     - +0.027, +0.003
     - +0.057, +0.009
   * - IR drop
     - 0.26%
     - 1.12%
   * - power on the workload (TT)
     - 41.7 mW
     - 340.8 mW
   * - mutants caught (all, control)
     - 93.3%, 90%
     - 93.3%, 100%
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

The partition's figures are those of release 1.3, since its layout is the
same. The top's setup and hold paths are release 1.3's too: ``det_ready``
into a gather clock gate (+56.6 ps) and ``est_data[253]`` (+8.5 ps).

Own checks
----------

All 17 passed:

* ``check-top-bench-1_4`` (3 runs) and ``check-engine-bench-1_4``
  (12 runs), four-state on RTL and on the final netlists, recursion
  6 cycles, SLVT 17.07% and 0.63%.
* ``check-chains-1_4``: 36 chains on the final netlists, each in one
  clock, none ending on a synchronizer's first stage. The check of this
  run found only 11 of the 14 first stages (those of the instances named
  ``*_sync``) and never looked at ``u_reset.u_est_rst_to_core``,
  ``u_reset.u_flush_to_est`` and ``u_reset.u_core_rst_to_est``. With the
  pattern corrected it finds all 14 on the release 1.4 final netlists
  rebuilt from committed files, whose chains trace as above, and no chain
  ends on one (runs chains_1_4_b and release_1_4_b,
  runs/release_1_4_b.rst).
  Chains 4p + 0 and 4p + 2 hold 1,643 flops and invert, chains 4p + 1 and
  4p + 3 hold 1,644 and do not; chain 32 holds 1,608 (``est_clk``), chains
  33 to 35 hold 1,343, 1,344 and 1,344 (``core_clk``, 33 inverting).
* ``check-scan-1_4``: a pattern shifted through all 4 partition chains and
  all 36 top chains at gate level.
* ``check-top-ports-1_4``: 529 functional pins with release 1.0's shape,
  layer, place and order; 72 scan pins left aside.
* ``check-flat-1_4``: OpenSTA flat func setup +27.0 ps and hold +2.8 ps,
  shift setup +365.2 ps and hold +2.8 ps; every port of the eight
  partitions within 10 ps of the views in the router's timer (0
  differences, worst 3.76 ps).
* ``check-partition-1_4``: the partition's final DEF, netlist, LEF and
  three Liberty views equal the sums of run release_1_3.
* ``check-utilization-1_3`` 52.83%, ``check-macros-1_4`` (no
  ``fakeram_256x128`` in four netlists), both register proofs (6,574 of
  6,574 registers), and the clock gate probe.
* ``check-views-1_4``:

.. code-block:: text

   level   mode   side    reference  read back   diff ps  verdict
   engine  func   setup       0.027      0.027       0.0  agrees
   engine  func   hold       0.0029     0.0029       0.0  agrees
   engine  shift  setup      7.7544      7.753      -1.4  agrees
   engine  shift  hold       0.0029     0.0029       0.0  agrees
   top     func   setup      0.0566     0.0571       0.5  agrees
   top     func   hold       0.0085      0.008      -0.5  agrees
   top     shift  setup      0.3652     0.3652       0.0  agrees
   top     shift  hold       0.0085      0.008      -0.5  agrees
   flat    func   setup       0.027      0.027      -0.0  agrees
   flat    func   hold       0.0028     0.0028       0.0  agrees
   flat    shift  setup      0.3652     0.3652       0.0  agrees
   flat    shift  hold       0.0028     0.0028       0.0  agrees
   views read-back: every figure within 2.0 ps

Each new own check was seen to fail on a bad input: the chain and ports
checks when they were written, the flat check on its first OpenSTA port comparison (run
flat_1_3_a), the view read-back on the flat shift hold of run flat_1_3_b,
and the partition check on one altered sum in signoff/sqrd_engine_1_3.sha256.

The clean checkout's 1.4 top DEF and netlist, its 1.3 partition DEF and its
1.0 top DEF equal those of the working tree byte for byte. The 1.4 top GDS
differs only in the dates of its records (2,214 bytes).

Sign-off report excerpts
------------------------

The check lines of both sign-off runs of release_1_4, in the order they
ended (build/signoff/sqrd_engine_1_4 and build/signoff/sqrd_top_1_4 of the
clean checkout):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  macros       7 of 7 items passed, 54 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  crossings    2 of 2 items passed, 133 s
   PASS  frozen       4 of 4 items passed, 135 s
   PASS  bench        13 of 13 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  drc          3 of 3 items passed, 458 s
   PASS  exceptions   3 of 3 items passed, 546 s
   PASS  constrained  19 of 19 items passed, 547 s
   PASS  clocks       10 of 10 items passed, 547 s
   PASS  sdc          20 of 20 items passed, 548 s
   PASS  gatesim      20 of 20 items passed, 568 s
   PASS  power        3 of 3 items passed, 742 s
   PASS  ir           2 of 2 items passed, 807 s
   PASS  rtl          7 of 7 items passed, 1024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  slack        36 of 36 items passed, 75 s
   PASS  crossings    8 of 8 items passed, 87 s
   PASS  corners      11 of 11 items passed, 87 s
   PASS  frozen       4 of 4 items passed, 107 s
   PASS  rtl          6 of 6 items passed, 108 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  bench        14 of 14 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  sdc          23 of 23 items passed, 280 s
   PASS  constrained  19 of 19 items passed, 291 s
   PASS  macros       7 of 7 items passed, 301 s
   PASS  gatesim      20 of 20 items passed, 314 s
   PASS  power        4 of 4 items passed, 360 s
   PASS  routing      6 of 6 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

Runs before the release run
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - top_1_4_a
     - sign-off of the first ECO layout, stopped after ``ir``
     - ``electrical`` failed: 12 north and south scan inputs met a
       partition pin with no buffer. Fixed by a buffer at every new scan
       input (runs/top_scan_eco_1_4.rst, runs r14b and r14c).
   * - top_1_4_b
     - sign-off of the layout of r14c
     - 29 passed; ``levels`` failed, because the partition run it read
       was ``--only slack``, which also left the partitions out of the
       block's power (7.5 mW)
   * - engine_1_4_a
     - ``make signoff-engine-1_4 --record``
     - SIGNOFF PASS (29 passed), 21.9 min; the partition's rows of
       runs/signoff.csv
   * - top_1_4_c
     - ``signoff run sqrd_top_1_4 --record`` after engine_1_4_a
     - SIGNOFF PASS (30 passed), 32.8 min, 340.8 mW; the top's rows of
       runs/signoff.csv
   * - flat_1_3_a to flat_1_3_c, check_views_1_3_d
     - the flat check moved to OpenSTA, on release 1.3
     - runs/flat_opensta.rst; check-views-1_3 passes, and its row left
       signoff/pending
   * - flat_1_4_a, check_views_1_4_a
     - on engine_1_4_a and top_1_4_b
     - both passed, with the figures of the release run

What stays open
---------------

* The four mutant survivors of the partition have no better test and no
  proof (runs/survivors_1_4.rst).
* The partition's views carry the router's term for inputs that switch
  together, so OpenSTA reads their ports up to 49 ps more pessimistically
  and, on ``out_data`` ports with over 380 ps of slack, up to 15.5 ps more
  optimistically than flat timing (runs/flat_opensta.rst).
* Hold of the new scan inputs was repaired on placement estimates with a
  margin sized from one path; the worst, ``scan_in[35]``, reads +11.1 ps
  in the router's extraction and the top's hold in sign-off stays +8.5 ps
  on ``est_data[253]``.
* No test patterns, capture simulation or fault coverage exist for the new
  chains.
