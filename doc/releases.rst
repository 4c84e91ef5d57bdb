Releases
========

We keep five releases of ``sqrd_top`` buildable from this repository. Release
1.0 is the frozen RTL of the plan of record with its two-tone interleave.
Release 1.1 is an ECO on the routed 1.0 partition, with the RTL and bench
changes as patches in eco/ on the frozen sources. Release 1.2 is an ECO on the
routed 1.1 partition, with its patches in eco/1_2. Release 1.3 lays the
partition out again in the 1.0 outline from the patch in eco/1_3 on the 1.2
sources. Release 1.4 keeps the 1.3 partition and gives the top new scan
chains by ECO on its routed 1.0 layout, from the patches in eco/1_4. make
builds releases 1.0 and 1.1 from their unchanged sources, then 1.2 under
build/release_1_2, 1.3 under build/release_1_3 and 1.4 under
build/release_1_4. ``make signoff`` signs off release 1.4, the one that is
handed over, and ``make signoff-1_0`` to ``make signoff-1_3`` each earlier
release (``make signoff-1_1`` is ``make signoff-eco``).

Each figure below names its run, and every run is a row of runs/runs.csv with
its record in runs/.

Release 1.4
-----------

Release 1.4 hands over the partition of release 1.3 byte for byte and
changes only the top's scan chains: every partition chain has ports of its
own, and the top's flops form chains of at most 1,644 flops, so that one
pattern shifts in 16.44 us in place of 131.52 us (design review, row 15).
Its table of targets is the README's, and its records are
runs/top_scan_eco_1_4.rst, runs/flat_opensta.rst, runs/survivors_1_4.rst and
runs/release_1_4.rst.

Release 1.3
-----------

Release 1.3 recovers the partition's area to the specification's 53% in the
outline of release 1.0. Registers that load under an enable sit behind clock
gates (eco/1_3/rtl.patch), and the partition is placed and routed again with
hold repaired to 5 ps and the cells of smaller drive allowed to layout
repair (runs/area_recovery_1_3.rst). Its ports, behaviour and the top's
layout are those of release 1.2. Both levels give SIGNOFF PASS with the
release bars at commit ade2209, whose clean checkout ran ``make signoff-1_3
SIGNOFF_FLAGS=--release`` (run release_1_3, runs/release_1_3.rst). One of its
own checks missed there, so the run's release verdict failed (exit 2). The
figures come from that run unless a row names another. Its records are
runs/area_breakdown.rst, runs/area_recovery_1_3.rst,
runs/views_shift_gates.rst and runs/release_1_3.rst. Release 1.4 hands over
this partition unchanged.

.. list-table:: Release 1.3
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - core clock setup at SS, hold at FF
     - 0.909 ns, 0 ns
     - partition +0.027 ns, +0.003 ns (1.2: +0.020, +0.014); top +0.056 ns,
       +0.008 ns (as 1.2)
     - sqrd_engine_1_3, sqrd_top_1_3
   * - flat timing, views against flat
     - 0 ns, within 10 ps
     - setup +23.9 ps, hold +2.8 ps; every port of the eight partitions within
       3.1 ps of the views
     - ``make check-flat-1_3``
   * - hand-off views read back
     - within 2 ps of sign-off and flat
     - 11 of 12 figures within 1.4 ps; flat setup 3.1 ps off, open
       (signoff/pending)
     - ``make check-views-1_3``
   * - partition utilization
     - 53%
     - 52.83% in the 1.0 outline (1.2: 56.61%)
     - sqrd_engine_1_3, ``make check-utilization-1_3``
   * - partition pins and outline ([frozen] against 1.2)
     - ports, pins, pin order, outline kept
     - 0 changes; placement and clock tree are new
     - sqrd_engine_1_3
   * - top layout
     - 1.0's
     - DEF and netlist byte for byte 1.0's
     - ``make check-top-frozen-1_3``; [frozen] on the netlist
   * - function at the ports
     - release 1.2's benches, unchanged
     - 12 partition runs, 3 top runs and sign-off's benches (13 and 14
       items) pass
     - ``make check-engine-bench-1_3``, ``check-top-bench-1_3``
   * - decompositions per microsecond, cycles a tone x lanes
     - at least 183, at most 64
     - 275, 32 x 2 = 64
     - sqrd_engine_1_3 (bench)
   * - recursion
     - at most 16 cycles
     - 6
     - ``make check-recursion-1_3``
   * - latency, back to back
     - at most 248 cycles
     - 230 cycles, the slowest tone (``block8`` run; ``workload`` run 220),
       as 1.2
     - sqrd_engine_1_3 (bench)
   * - static IR drop
     - partition 1.0%, top 2.0%
     - partition 0.26%, top 1.12%
     - sqrd_engine_1_3, sqrd_top_1_3
   * - power on the workload (TT)
     - none
     - 41.7 mW a partition (1.2: 45.2), 341 mW the block (1.2: 369)
     - sqrd_engine_1_3, sqrd_top_1_3
   * - cells, partition
     - 54,000 at most
     - 33,856 synthesized, 37,341 placed, 6,574 flops, 121 clock gates
     - sqrd_engine_1_3
   * - registers proved equal to the RTL
     - every one
     - final netlist 6,574 of 6,574; synthesized netlist 6,574 of 6,574
       through the final netlist
     - ``make check-equiv-registers-final-1_3``, ``check-equiv-registers-1_3``
   * - mutants caught (all, control), coverage
     - 85%, 70%; 90%, 90%
     - partition 93.3%, 90%; top 93.3%, 100%; 100%, 100%
     - sqrd_engine_1_3, sqrd_top_1_3
   * - SLVT share
     - at most 28%
     - partition 17.1%, top 0.64%
     - ``make check-slvt-1_3``

What was open or weak in release 1.3, as its README stated it at the time:

* ``make check-views-1_3`` reads the flat setup back at +27.0 ps against
  +23.9 ps from ``make check-flat-1_3``. The two worst paths are different
  lane paths inside the partitions, and the router's timer, which the flat
  check uses, reads its path at +23.9 ps where OpenSTA reads +27.3 ps on the
  same parasitics (signoff/pending).
* The partition's hold margin at FF is +2.9 ps in sign-off (13.8 ps in
  1.2), because hold is now repaired to 5 ps without padding.
* Three of the partition's mutant survivors have no better test, because
  the benches of this release are locked (runs/release_1_3.rst).
* Releases 1.1 to 1.3 interleave three tones where the requirements plan
  two, because no two-tone table exists for exact norms. The recursion bound
  holds, but the change awaits acceptance (design review, row 19).
* The whole ``make signoff`` of all four releases has not been run since
  release 1.3 was added.
* The synthesized netlists are proved equal to the RTL only through their
  final netlists (runs/equiv_registers_1_2.rst).
* The SRAM has a typical-only timing view, so the figures that rest on it
  are estimates. The kit has no LVS deck, sign-off's DRC samples windows,
  and the scan chains are not balanced.

The view read-back miss was fixed at its cause in release 1.4: the flat
check now times in OpenSTA as the read-back does (runs/flat_opensta.rst).

Release 1.2
-----------

Release 1.2 keeps the partition's ``sts_busy`` high over the whole passage of
a tone (design review, row 25). It is an incremental functional ECO on the
routed release 1.1 partition. Each level has its own sign-off configuration
(``signoff/sqrd_engine_1_2.toml``, ``signoff/sqrd_top_1_2.toml``) with the
same locked limits and a [frozen] table. Its run records are
runs/release_1_2.rst, runs/eco_1_2_engine.rst, runs/busy_strict.rst,
runs/views_signoff_parasitics.rst, runs/equiv_registers_1_2.rst,
runs/signoff_all_1_2d.rst and runs/ci_lanes.rst. doc/integration.rst
describes the release for the chip. ``make check-flat-1_2`` times the 1.2
hierarchy flat on sign-off's parasitics and compares the partition's views
with it, and ``make r12-engine-picture`` draws the ECO's cells over the
partition (runs/sqrd_engine_1_2_eco.png).

Release 1.2 is signed off at commit dea6222. The clean checkout of that commit
ran the whole ``make signoff SIGNOFF_FLAGS=--release`` in one piece, with
SIGNOFF PASS on every configuration of 1.0, 1.1 and 1.2 and every own check
passed (run signoff_all_1_2d, runs/signoff_all_1_2d.rst). Its RTL, patches of
the RTL, constraints and layout scripts are those of commit 1f959ec, whose
clean checkout first gave SIGNOFF PASS on both levels of 1.2 (run release_1_2,
runs/release_1_2.rst). The commits between them change the own checks, the
register proofs, release 1.1's top views, the top bench's ``sts_busy`` check,
documents, run records, CI and how make writes its stage keys. The 1.2 layouts
that they rebuild are the same byte for byte. Commit 2fa9d3b, with the first
strict top bench, was signed off the same way (run signoff_all_1_2c). Later
commits change documents and run records only.

What release 1.2 closes:

* ``make signoff SIGNOFF_FLAGS=--release`` ran in one piece from a clean
  checkout of commit dea6222 in 3 h 39 min (run signoff_all_1_2d) and exited
  0. It rebuilt releases 1.0, 1.1 and 1.2 to GDS and gave SIGNOFF PASS on all
  six configurations with the release bars (lock, goals, record, levels and
  [frozen] judged). All 32 own checks passed, with signoff/pending empty. Its
  final DEFs and netlists equal the working tree's byte for byte. ``make
  views-1_2`` then wrote the hand-off views of both levels in the same
  checkout.
* ``sts_busy`` of a partition follows the tone it holds two cycles behind,
  with no gap. The top's follows its sources five cycles behind and is high
  from the ninth ``core_clk`` edge after the ``est_clk`` edge that takes a
  tone's beat 0 (the interface, section Release 1.2). The partition bench and
  the top bench check it cycle by cycle. Release 1.1 fails 7 of the 12
  partition runs and 2 of the 3 top runs of the strict benches, and 1.2
  passes all. The benches catch 11 hand mutants of the partition's new logic
  and 4 hand mutants of the top's busy sources, two of them late rises that
  the first strict top bench let through (runs/busy_strict.rst).
* The layout change is incremental: 55 cells added (48 gates, one flop and
  six isolation buffers), 5 removed, none resized or moved, 92 nets rerouted.
  [frozen] keeps the ports, pins, pin order, outline, clock tree and placement
  of 1.1, with the new flop and the five removed gates as its only
  exceptions. Setup and hold are those of 1.1 (+19.9 ps, +13.8 ps).
* The partition's timing views are written from sign-off's parasitics, one
  session a corner, so flat timing and the views read the same wires. Every
  port of the eight partitions is within 2.7 ps of flat timing (10.2 ps with
  the router's extraction).
* The register-by-register proof decides every register of the final
  partition, the 312 running norms included. It reads a copy of the netlist's
  own pair sum logic, which the same job proves against both designs. A second
  job proves the synthesized netlists of 1.1 and 1.2 against their final
  netlists, and a chain step joins the two proofs (6,574 registers of 1.2
  within signoff_all_1_2c and signoff_all_1_2d).
* The surviving mutant ``u_column_norm.norm_valid`` stuck at 1 is proved to
  change no output (runs/survivor_proofs.rst), with the assumptions listed
  there.

Each figure of the table comes from the partition's sign-off run
sqrd_engine_1_2 (commit 4082115) or the top's run sqrd_top_1_2 (commit
713ec82) unless the row names another run. Both ran in the working tree on the
layouts that the clean checkouts of 1f959ec (run release_1_2), f0c4f9b (run
signoff_all_1_2), 2fa9d3b (run signoff_all_1_2c) and dea6222 (run
signoff_all_1_2d) rebuilt byte for byte. All four clean runs gave the same
figures (runs/release_1_2.rst, runs/signoff_all_1_2.rst,
runs/signoff_all_1_2c.rst, runs/signoff_all_1_2d.rst).

.. list-table:: Release 1.2
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - core clock setup at SS, hold at FF
     - 0.909 ns, 0 ns
     - partition +0.020 ns, +0.014 ns; top +0.056 ns, +0.008 ns
     - sqrd_engine_1_2, sqrd_top_1_2
   * - flat timing, views against flat
     - 0 ns, within 10 ps
     - setup +10.8 ps, hold +9.1 ps; every port of the eight partitions within
       2.7 ps of the views
     - ``make check-flat-1_2``
   * - ``sts_busy`` over a tone's passage
     - no gap (interface)
     - no gap in 12 partition runs and 3 top runs; 1.1 fails 7 and 2
     - ``make check-engine-bench-1_2``, ``check-top-bench-1_2``
   * - incremental ECO ([frozen] against 1.1)
     - ports, pins, outline, clock tree, placement kept
     - 55 cells added, 5 removed, 0 resized, 0 moved, 92 nets rerouted
     - sqrd_engine_1_2
   * - decompositions per microsecond, cycles a tone x lanes
     - at least 183, at most 64
     - 275, 32 x 2 = 64
     - bench workload and block8, sqrd_engine_1_2
   * - recursion
     - at most 16 cycles
     - 6
     - ``make check-recursion-1_2``
   * - latency, back to back
     - at most 248 cycles
     - 133 to 230 cycles (as 1.1)
     - bench workload and block8
   * - partition utilization
     - 53%
     - 56.6% (outline frozen at 1.0's, 52.1% there)
     - sqrd_engine_1_2
   * - top layout
     - 1.0's
     - DEF and netlist byte for byte 1.0's
     - ``make check-top-frozen-1_2``; [frozen] on the netlist
   * - static IR drop
     - partition 1.0%, top 2.0%
     - partition 0.25%, top 1.22%
     - sqrd_engine_1_2, sqrd_top_1_2
   * - power on the workload (TT)
     - none
     - 45.2 mW a partition, 369 mW the block
     - sqrd_engine_1_2, sqrd_top_1_2
   * - cells, partition
     - 54,000 at most
     - 37,654 synthesized, 42,821 placed
     - sqrd_engine_1_2
   * - registers proved equal to the RTL
     - every one
     - final netlist 6,574 of 6,574; synthesized netlist 6,574 of 6,574
       through the final netlist
     - ``make check-equiv-registers-final-1_2``, ``check-equiv-registers-1_2``
       in signoff_all_1_2d
   * - mutants caught (all, control), coverage
     - 85%, 70%; 90%, 90%
     - 96.7%, 90%; 100%, 100%
     - sqrd_engine_1_2
   * - SLVT share
     - at most 28%
     - partition 14.2%, top 0.64%
     - ``make check-slvt-1_2``

CI checks release 1.2 only. The function checks, flow through placement,
equivalence and early checks of releases 1.0 and 1.1 left CI with release 1.2
and run in ``make signoff``. The register proof of the placed patch checks
the logic that routing and filling keep, and ``make signoff`` proves the
final netlist. ``scripts/ci_run.sh`` runs every step after the steps whose
results it reads, and the lane of release 1.0's synthesis, release 1.1's
partition (342 s) and the 1.2 patch with its register proof (405 s) sets the
time. The proof's time has varied from 309 to 589 s on the same input. Run
one after another, the same steps took 26.8 minutes (run ci_local_c,
runs/ci_lanes.rst).

What is open or weak in release 1.2:

* The synthesized netlists are proved equal to the RTL only through their
  final netlists. In one job against the RTL the checker left 356 points of
  1.2's pair sum and running norms open after 40 minutes. Its answer on 1.1's
  varied from run to run, with all points decided in some runs and 43 open in
  others (runs/equiv_registers_1_2.rst).
* The requirements give the recursion bound "since each partition interleaves
  only two tones". Releases 1.1 and 1.2 interleave three, because no two-tone
  table exists for exact norms (``model/schedule_search.py``). The bound
  holds, but the three-tone interleave needs the acceptance of the
  requirements' owner (design review, row 19). Release 1.0 keeps the two-tone
  plan of record, and both stay buildable.
* ``make check-views-1_2`` fails. We ran it on the sign-off runs of the whole
  runs signoff_all_1_2, signoff_all_1_2c and signoff_all_1_2d, and before that
  on ``--only`` runs with the same figures. It reads three shift-mode figures
  back more than 2 ps from sign-off (3.7, 7.2 and 4.7 ps), because OpenSTA
  passes no rising edge through a clock gate whose enable is held at 1
  (runs/views_signoff_parasitics.rst). The functional figures agree within
  2 ps.
* The top bench requires ``sts_busy`` from the tenth ``core_clk`` edge after
  the ``est_clk`` edge that takes a tone's beat 0. That is the crossing's
  latency as the simulator runs the RTL (runs/busy_strict.rst). A
  synchronizer in silicon may take an edge more or less.
* The proof of the ``norm_valid`` survivor takes from the RTL, not from a
  proof, that the units behind the selector read its results only while
  ``result_valid`` is high.
* The partition's utilization is 56.6% against the specification's 53%,
  because releases 1.1 and 1.2 keep the 1.0 outline (52.1% in 1.0).
* [frozen] refuses a start DEF whose content equals the final one. The top's
  [frozen] therefore judges the netlist and ports, and ``make
  check-top-frozen-1_2`` compares the top's DEF and netlist with 1.0's byte
  for byte. We tried [frozen] again after signoff_all_1_2d with the DEF as
  start, and it answered "frozen.start is the final layout itself"
  (runs/signoff_all_1_2d.rst).
* Two earlier whole runs (signoff_all_1_2 from f0c4f9b, signoff_all_1_2b from
  37352bf) gave SIGNOFF PASS on all six configurations but failed their own
  check verdicts on register proofs and open rows. They stay in runs/.
* The SRAM has a typical-only timing view, so the figures that rest on it are
  estimates. The kit has no LVS deck, sign-off's DRC samples windows, and the scan chains
  are not balanced, as in 1.0.

Release 1.1
-----------

Release 1.1 is commit 6b75619 (run release_1_1, runs/release_1_1.rst). Both of
its levels give SIGNOFF PASS with the release bars. Its partition is the start
of release 1.2.

``python3 model/sqrd_schedule.py 1.1`` checks the cycle table of releases
1.1 and 1.2, and ``model/schedule_search.py`` searches tables. ``make
check-flat-eco`` times the 1.1 hierarchy flat.

Its figures come from the partition's sign-off run eco_engine_3 and the top's
run rec_top_eco (commit c7d0ddc). The clean-checkout run release_1_1 rebuilt
their layouts and signed them off with the same figures (runs/release_1_1.rst).

.. list-table:: Release 1.1
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - core clock setup at SS, hold at FF
     - 0.909 ns, 0 ns
     - partition +0.020 ns, +0.014 ns; top +0.056 ns, +0.008 ns
     - eco_engine_3, rec_top_eco
   * - flat timing, views against flat
     - 0 ns, within 10 ps
     - setup +11.1 ps, hold +9.1 ps; views 10.1 ps from flat as released,
       2.7 ps with views from sign-off's parasitics
     - ``make check-flat-eco`` in release_1_1 and eco_views_1_1
   * - decompositions per microsecond, cycles a tone x lanes
     - at least 183, at most 64
     - 275, 32 x 2 = 64
     - bench workload and block8, eco_engine_3
   * - recursion
     - at most 16 cycles
     - 6
     - ``make check-recursion-eco``
   * - accuracy (no clamp; 99th percentile and worst within twice the exact
       pivot norm model)
     - our target
     - met in every bin; worst orthogonality 1.0 (31 in 1.0)
     - ``model/accuracy.py --norms exact --against reference``
   * - latency, back to back
     - at most 248 cycles
     - 133 to 230 cycles
     - bench workload and block8, commit c481e75
   * - partition outline and pins
     - frozen at 1.0's (16,848 um2)
     - kept ([frozen]), 56.6% utilization
     - eco_engine_3
   * - top layout
     - 1.0's
     - DEF and netlist byte for byte 1.0's
     - ``make check-top-frozen``; [frozen] on the netlist
   * - static IR drop
     - partition 1.0%, top 2.0%
     - partition 0.25%, top 1.22%
     - release_1_1
   * - power on the workload (TT)
     - none
     - 45.2 mW a partition, 369 mW the block
     - eco_engine_3, rec_top_eco
   * - cells, partition
     - 54,000 at most
     - 37,281 synthesized, 42,771 placed
     - eco_engine_3
   * - mutants caught (all, control), coverage
     - 85%, 70%; 90%, 90%
     - 96.7%, 90%; 100%, 100%
     - eco_engine_3

What was open or weak in release 1.1:

* Three of its own checks missed as released: the view comparison by 0.1 ps,
  and the register-by-register proofs of the running norms. Since commit
  d4c8082 its register proofs read the proved copy of the pair sum that
  release 1.2 introduced, and they decide every register of both netlists
  (runs/equiv_registers_1_2.rst). Since commit d61e497 its top reads partition
  views written from the partition's sign-off parasitics, as 1.2's does. The
  view comparison then passes within 2.7 ps, with the top's DEF and netlist
  unchanged (runs/views_signoff_parasitics.rst).
* As in 1.0, a partition's ``sts_busy`` falls for a cycle while a lone tone
  moves from the beat register to its waiting register, and stays low while
  a beat 0 waits for its beat 1 (runs/busy_strict.rst). Release 1.1 fails
  the strict benches of release 1.2 (``make check-engine-bench-strict-1_1``
  and ``check-top-bench-strict-1_1``, which must fail).
* The three-tone interleave, the 56.6% utilization of the 1.0 outline and the
  SRAM, LVS, DRC and scan items listed under release 1.2 apply to 1.1 too.

Release 1.0
-----------

Release 1.0 is commit 6429248, signed off by run release_1
(runs/release_1_0.rst). ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout gave SIGNOFF PASS on both levels with nothing open, and every own
check passed. Its RTL is frozen at commit 48719ee, and it keeps the two-tone
plan of record. A clean checkout of 843aa19 rebuilt it on this machine and
gave SIGNOFF PASS on both levels with the release bars again, and every own
check of 1.0 passed (run release_1_0_again, runs/release_1_2.rst). Flat
timing of 1.0 keeps the router's extraction that it was signed off with.
``make views`` and ``make check-views`` write and read back the hand-off views
of release 1.0, and ``make check-flat`` times its hierarchy flat.

.. list-table:: Release 1.0
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - core clock, setup at SS with 5% OCV
     - 0.909 ns
     - partition +0.026 ns, top +0.056 ns
     - release_1
   * - estimator clock, setup at SS
     - 1.111 ns
     - met (top +0.056 ns worst of all clocks)
     - release_1
   * - hold at FF (and SS, TT), both modes
     - 0 ns
     - partition +0.013 ns, top +0.008 ns
     - release_1
   * - flat timing of the hierarchy
     - 0 ns
     - setup +6.8 ps, hold +8.8 ps
     - ``make check-flat`` in release_1
   * - partition views against flat timing
     - within 10 ps
     - within 3 ps at every port of all eight partitions
     - ``make check-flat`` in release_1
   * - decompositions per microsecond
     - at least 183
     - 275
     - bench workload and block8, release_1
   * - cycles a tone x lanes
     - at most 64
     - 32 x 2 = 64 (also 32 at 8 tones a block)
     - bench workload and block8, release_1
   * - latency, estimate beat 0 to detector beat 0
     - none
     - 117 to 197 cycles (106 to 179 ns), median 194, back to back; 114 to
       628 cycles with ``det_ready`` low at random
     - bench workload and backpressure, commit c5510f9
   * - norm update to next selection
     - at most 16 cycles
     - 13
     - ``make check-recursion`` in release_1
   * - partition utilization
     - 53%
     - 52.1%
     - release_1
   * - partition outline (goal)
     - at most 16,900 um2
     - 127.872 x 131.76 um, 16,848 um2
     - release_1
   * - top outline (goal)
     - about 2:1, at most 170,900 um2
     - 589.824 x 288.9 um (2.04:1), 170,400 um2
     - release_1
   * - plain channels
     - at most 12 um
     - 1.728 um
     - ``scripts/check_top_floorplan.py`` in release_1
   * - M7 reserved for the fabric
     - a third of the tracks
     - 3,072 of 9,216 tracks in 48 bands
     - ``scripts/check_top_floorplan.py`` in release_1
   * - SLVT share
     - at most 28%
     - partition 6.9%, top 0.64%
     - ``make check-slvt`` in release_1
   * - static IR drop
     - partition 1.0%, top 2.0%
     - partition 0.22%, top 1.17%
     - release_1
   * - power on the workload (TT)
     - none
     - 43.6 mW a partition, 356 mW the block
     - release_1
   * - no ``fakeram_256x128`` in any netlist
     - none
     - none in six netlists
     - ``make check-macros`` in release_1
   * - cells, partition
     - 27,000 estimated
     - 33,896 synthesized, 38,204 placed
     - release_1; the plan corrects the estimate
   * - cells, top's own logic
     - 14,000 estimated
     - 13,416 synthesized, 21,070 placed
     - release_1
   * - cells, all levels
     - about 230,000 estimated
     - 284,484
     - release_1
   * - registers proved equal to the RTL
     - every one
     - 5,758 of 5,758 (own proof); sign-off 17,114 of 17,787 points
     - ``make check-equiv-registers`` and sign-off in release_1
   * - mutants caught (all, control)
     - 85%, 70%
     - partition 96.7%, 85%; top 90%, 100%
     - release_1
   * - coverage (lines, branches)
     - 90%, 90%
     - 100%, 100% at both levels
     - release_1
   * - accuracy of Q and R
     - none
     - see the interface, section Accuracy
     - ``model/accuracy.py``, commit f6e0163

Latency of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 runs a static two-tone schedule, a tone every 32 cycles on each
partition, with 72 cycles of a tone in the partition. Its bench measures
latency as the interface defines it (section Latency and throughput), and its
rate is that of later releases, 275.0 decompositions per us at 32 cycles per
tone per partition in the ``workload`` and ``block8`` runs. The figures come
from the bench on the 1.0 RTL at commit c5510f9.

.. list-table::
   :header-rows: 1

   * - Run
     - ``det_ready``
     - Measured to
     - Tones
     - Least
     - Median
     - Most
   * - ``workload``
     - high
     - transfer (same as first valid)
     - 701
     - 117 (106.4 ns)
     - 194 (176.6 ns)
     - 197 (178.9 ns)
   * - ``block8``
     - high
     - transfer (same as first valid)
     - 640
     - 110 (100.2 ns)
     - 198 (179.6 ns)
     - 207 (188.0 ns)
   * - ``backpressure``
     - low in 48% of cycles
     - transfer
     - 701
     - 114 (103.5 ns)
     - 329 (299.1 ns)
     - 628 (571.1 ns)
   * - ``backpressure``
     - low in 48% of cycles
     - first valid
     - 701
     - 114 (103.5 ns)
     - 327 (296.8 ns)
     - 628 (571.1 ns)

The least figures belong to the first tones of each run, which pass through
an otherwise empty block. Such a tone waits for the next 32-cycle slot of its
partition, so its latency varies by up to 31 cycles with the phase at which
it arrives (117 cycles for the first tone of ``workload``, 110 for that of
``block8``). Later tones of a back-to-back stream also wait behind the tones
held ahead of them in the FIFO, the scatter and the partitions, and settle
at 190 to 207 cycles.

In the ``backpressure`` run, whose stalls the interface describes, the
bench's fixed seed gave 7 long stalls and ``det_ready`` low in 2,196 of
4,560 cycles.

Release 1.0's limit was 224 ``core_clk`` cycles (203.6 ns) from beat 0 in to
beat 0 valid on ``det_data``, with back-to-back tones and ``det_ready`` held
high, and its bench (tb/sqrd_top_tb.sv) still applies it.

What was open or weak in release 1.0:

* The SRAM has a typical-only timing view, so the figures that rest on it
  are estimates.
* The kit has no LVS deck, and sign-off's DRC samples windows.
* The scan chains are not balanced.
* A partition's ``sts_busy`` has the gaps that release 1.2 removes
  (runs/busy_strict.rst).
