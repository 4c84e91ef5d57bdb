Release 1.3: partition area
===========================

Release 1.3 brings the partition from 56.61% to 52.83% of the release 1.0
core, against the specification's 53%, with its ports, pins and outline
unchanged and the top's layout byte for byte release 1.0's. The RTL change
is eco/1_3/rtl.patch on the 1.2 sources: 121 clock gates take the place of
the hold multiplexers of the registers that load under an enable. The
partition is placed and routed again with hold repaired to 5 ps without
padding and the cells of smaller drive allowed to layout repair. The
breakdown, the attempts and their figures are in runs/area_breakdown.rst
and runs/area_recovery_1_3.rst. The changes touch no schedule, context or
width, so they went through no design review.

Release run
-----------

Run release_1_3 is ``make signoff-1_3 SIGNOFF_FLAGS=--release`` in one piece,
from a clean checkout of commit ade2209 with an empty build folder and the
locked limits and benches beside the clone, from 04:13:20 to 06:26:43 UTC
(133.4 minutes, exit 2). Nothing else ran on the machine but edits of
documents, apart from the last 22 minutes, when CI (run ci_local_f) ran
beside the view read-back. The benches are those of release 1.2, unchanged: the copy of the
1.3 sources takes tb/ and tests/ from the 1.2 copy and stops if a patch
touches them.

Verdicts:

.. code-block:: text

   SIGNOFF PASS sqrd_engine_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sqrd_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults
   ...
   FAIL  check-views-1_3: failed and has no row in signoff/pending
   PASS  check-views-gate
   own checks: 14 passed, 0 open, 1 failed
   make: *** [Makefile:345: signoff-1_3] Error 1

Both levels passed with the release bars (lock, goals, record and [frozen]
judged, levels too at the top). [frozen] of the partition against the 1.2
final DEF read 0 changes of ports, pins, pin order and outline, and the
top's [frozen] 0 changes of netlist and ports. DRC found no violation at
either level.

Own checks of the run: both register proofs (6,574 registers of the final
netlist against the RTL with the 29 cut points, and the synthesized netlist
through the final netlist: RTL job 313 s, netlist job 9 s), the partition
bench (12 runs) and the top bench (3 runs) of release 1.2, four-state on RTL
and netlists, recursion 6 cycles, scan shift through all chains, SLVT 17.07%
and 0.64%, flat timing (+23.9 ps setup, +2.8 ps hold, every port within
3.1 ps of the views), utilization 52.83%, no ``fakeram_256x128``, the top's
DEF and netlist equal to release 1.0's, and the clock gate probe passed.
The view read-back failed on one figure:

.. code-block:: text

   level   mode   side    reference  read back   diff ps  verdict
   engine  func   setup       0.027      0.027       0.0  agrees
   engine  func   hold       0.0029     0.0029       0.0  agrees
   engine  shift  setup      7.7544      7.753      -1.4  agrees
   engine  shift  hold       0.0029     0.0029       0.0  agrees
   top     func   setup      0.0557     0.0562       0.5  agrees
   top     func   hold       0.0085      0.008      -0.5  agrees
   top     shift  setup      0.3646     0.3646       0.0  agrees
   top     shift  hold       0.0085      0.008      -0.5  agrees
   flat    func   setup      0.0239      0.027       3.1  failed
   flat    func   hold       0.0028     0.0028       0.0  agrees
   flat    shift  setup      0.3642     0.3646       0.4  agrees
   flat    shift  hold       0.0028     0.0028       0.0  agrees
   views read-back: 1 problems

The shift figures now agree, where release 1.2 missed by up to 7.2 ps
(runs/views_shift_gates.rst). The flat setup reference comes from
``check-flat-1_3``, which times the hierarchy in the router's timer, and
its worst path is ``u_engine2/g_lane[1].u_lane.y_s1[2][1]`` to
``low_s2[2][21]`` at +23.92 ps. The read-back in OpenSTA finds
``u_engine3/g_lane[0].u_lane.y_s1[0][1]`` to ``low_s2[0][22]`` at +26.99 ps,
which is also the worst path of the partition's own sign-off (+26.99 ps).
After the run, OpenSTA on the partition's views (netlist, slow SPEF and func
SDC of the run) read the flat check's path at +27.33 ps, 3.4 ps better than
the router's timer on the same parasitics. Both are inside the partitions, and no port path is
involved. The check stands in signoff/pending (commit 7048bdd), which the
release verdict does not allow, so the run exited 2. We did not rerun it.


Stage times
-----------

On this machine (15 cores, 47 GB). The ends are the times of the files
that each stage wrote last:

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to (UTC)
     - Minutes
   * - build: synthesis and 1.0 partition and top, 1.1 partition, 1.2 ECO,
       1.3 synthesis and partition
     - 04:13:20, 04:32:32
     - 19.2
   * - sign-off sqrd_engine_1_3
     - to 04:58:22
     - 25.8
   * - partition views, top stages
     - to 05:00:56
     - 2.6
   * - sign-off sqrd_top_1_3
     - to 05:42:00
     - 41.1
   * - own checks (benches, four-state, recursion, scan, SLVT, flat,
       utilization, macros, frozen top, views and their read-back, gate probe)
     - to 06:26:43
     - 44.7
   * - register proofs beside the sign-off runs
     - 04:32, 04:48:12
     - about 16
   * - the whole run
     - 04:13:20, 06:26:43
     - 133.4

The view read-back took 25 of the 44.7 minutes, because its flat sessions
run one after another on one thread each.

The whole ``make signoff`` of the four releases was not run in this
session. Release 1.2's alone took 218.7 minutes (run signoff_all_1_2d), so
with release 1.3 it would take about 270 minutes on this machine.

Layouts against the working tree
--------------------------------

The final DEF and the synthesized netlist of the 1.3 partition in the clean
checkout equal those of the working tree byte for byte (``cmp``), as do the
top's DEF and netlist, which equal release 1.0's, and the final DEFs of the
1.0, 1.1 and 1.2 partitions that the run rebuilt.

Figures of releases 1.0, 1.2 and 1.3
------------------------------------

Partition figures from the sign-off runs sqrd_engine (run
signoff_all_1_2d), sqrd_engine_1_2 (run signoff_all_1_2d) and
sqrd_engine_1_3 (run release_1_3); top figures likewise. Power is sign-off's
on the workload run at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
     - 1.3
   * - partition setup at SS, hold at FF
     - +25.5 ps, +12.7 ps
     - +19.9 ps, +13.8 ps
     - +27.0 ps, +2.9 ps
   * - top setup, hold
     - +55.7 ps, +8.5 ps
     - +55.7 ps, +8.5 ps
     - +55.7 ps, +8.5 ps
   * - flat setup, hold (``check-flat``)
     - +6.8 ps, +8.8 ps (release_1_0_again)
     - +10.8 ps, +9.1 ps
     - +23.9 ps, +2.8 ps
   * - partition utilization
     - 52.09%
     - 56.61%
     - 52.83%
   * - partition cells synthesized, placed
     - 33,896, 38,204
     - 37,654, 42,821
     - 33,856, 37,341
   * - partition flops, clock gates
     - 5,758, 21
     - 6,574, 28
     - 6,574, 121
   * - partition power on the workload, TT
     - 43.6 mW
     - 45.2 mW
     - 41.7 mW
   * - block power on the workload, TT
     - 356.2 mW
     - 369.3 mW
     - 340.8 mW
   * - static IR drop, partition and top
     - 0.22%, 1.17%
     - 0.25%, 1.22%
     - 0.26%, 1.12%

Release 1.3 spent most of the partition's hold margin at FF: it repairs hold
to 5 ps and pads no end that meets that, where 1.2 repaired to 15 ps with
padding. Sign-off reads +2.9 ps against +13.8 ps. Setup at SS gained 7 ps.

Mutants
-------

Sign-off's mutants of the partition caught 93.3% of all and 90% of the
control mutants (limits 85% and 70%). The survivors, which the locked
benches cannot be extended to catch in this release:

* ``u_column_norm.norm_valid`` stuck at 1, the survivor of release 1.2
  (runs/survivor_proofs.rst).
* ``u_egress.r_step[0]`` stuck at 1 in the enable of the gate of R entry
  (1, 0) of record 0. That entry then also loads step 0's first
  coefficient, which step 1 overwrites before egress reads the record. It is
  a mutant of the new gate enables, and no proof of its equivalence was run.
* ``egress_grant && egress_bank == bank`` stuck at 1 in the store's bank
  enable (control), and ``result_valid`` stuck at 1 in the clearing of
  ``u_column_norm.held_valid`` (control). Neither was analysed further.



What was not run or stays open
------------------------------

* The whole ``make signoff`` of all four releases (see Stage times).
* The hold margin of the partition at FF is +2.9 ps in sign-off.
* HAxp5 stays barred from layout only because the runs that measured the
  setting barred it.
* The survivors above have no better test, because the benches of this
  release are locked.
