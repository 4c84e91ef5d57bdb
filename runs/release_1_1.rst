Release 1.1: column norms
=========================

Release 1.1 takes every norm of the partition from its working column (the
plan, section Column norms; design review, row 16). The change is a patch on
the frozen RTL (eco/rtl.patch, with eco/bench.patch and the partition bench
eco/tb/sqrd_engine_tb.sv), built by flow/eco.mk beside the release 1.0
databases, which make rebuilds from the unchanged sources.

Why the partition was re-implemented
------------------------------------

The change moves every operation of the cycle table and adds a third context
to every per-tone register, so the next-state logic of the scheduler, the
lanes' operand selection, the register file, the selector and the egress all
change. Synthesis of the patched RTL keeps 5,713 register bits of 1.0 by name,
removes 492 and adds 1,442 (a third register file context, a fourth egress
record, the column norm unit), and gives 37,281 cells against 33,896. A
cell-level patch would have to replace most of the control cones of the
partition, so the partition was re-implemented from the new netlist by the
release's own stages, with the 1.0 floorplan copied in (outline, pins, macro
places). Sign-off's [frozen] check against the 1.0 partition keeps ports,
pins, pin order and outline, and reports 10,973 cells added, 6,406 removed,
24,149 resized, 31,798 moved and 46,883 nets rerouted (run eco_engine_3).

The top keeps its 1.0 layout. Its stages read the 1.0 top database, put the
new partition abstract under the eight instances, time the top in both modes
at both corners with the new views, and merge the new partition GDS. The
top's slacks through the new views equal 1.0's (setup +55.7 ps, hold
+8.5 ps), so no repair stage was needed, and the top's DEF and netlist are
byte for byte those of 1.0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - eco_engine_1
     - c481e75
     - partition sign-off, first layout of 1.1
     - FAIL: rtl (807 registers unmatched, because the arrays of the new
       code were named differently by sign-off's reader and by synthesis),
       structure (``sts_norm_clamp`` constant, not listed), record (no row)
   * - eco_engine_2
     - a2fdcb5 with the vectors of 1451 tones
     - partition sign-off with ``--record`` after the register naming fix
     - SIGNOFF PASS, 29 passed; four mutant survivors, one of them in the
       running norms (bit 24 held), caught since by 24 new tones
   * - eco_engine_3
     - c7d0ddc
     - partition sign-off with ``--record`` after reading every context by
       constant indexes
     - SIGNOFF PASS, 29 passed, [frozen] passed
   * - rec_top_eco
     - c7d0ddc
     - top, the checks that give the recorded figures, ``--record``
     - all passed that ran (lock, design, bench, size, slack, exceptions,
       clocks, sdc, constrained, routing, placement, grid, power)
   * - equiv_registers_eco
     - c7d0ddc
     - own register-by-register proof of the synthesized 1.1 partition
     - INCONCLUSIVE after 2,400 s: 312 of 6,573 registers undecided
   * - release_1_1
     - caf08d9, then 6b75619
     - clean clone of caf08d9 with the locked limits beside it:
       ``make signoff-eco SIGNOFF_FLAGS=--release`` built release 1.0's
       databases and release 1.1, and signed off the 1.1 partition. The top's
       first run failed crossings (the partitions' ``sts_norm_clamp`` pin has
       no arc in the new views, so it read as asynchronous). The entry that
       lists it as static is commit 6b75619; the clone was fast-forwarded to
       it (no build input changed) and the top signed off with
       ``signoff run signoff/sqrd_top_eco.toml --release``, then the own
       checks ran
     - partition SIGNOFF PASS (30 passed, release, lock, goal and record
       judged); top SIGNOFF PASS (31 passed, release, lock, goals, record,
       levels and [frozen] judged); own checks below

Clean-checkout run release_1_1
------------------------------

Both levels of release 1.1 gave SIGNOFF PASS with the release bars. The run
built only release 1.0's databases that the ECO starts from; release 1.0 was
not signed off again (its own clean run is release_1). ``make signoff``, which
does both releases in one call, was not run from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup at SS, hold at FF (func)
     - +19.9 ps, +13.8 ps
     - +55.7 ps, +8.5 ps
   * - static IR drop
     - 0.25% (limit 1.0%)
     - 1.22% (limit 2.0%)
   * - power on the workload (TT)
     - 45.2 mW
     - 369 mW
   * - die, utilization
     - 16,848 um2 (goal 16,900), 56.6%
     - 170,400 um2 (goal 170,900)
   * - cells
     - 37,281 synthesized, 42,771 placed
     - 13,416 synthesized, 21,070 placed; 310,196 all levels
   * - mutants (all, control), coverage
     - 96.7%, 85%; 100%, 100%
     - 93.3%, 100%; 100%, 100%
   * - [frozen]
     - ports, pins, pin order, outline kept; 10,973 cells added, 6,406
       removed, 31,798 moved, 46,883 nets rerouted
     - netlist and ports kept; nothing added or removed

Own checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-fourstate-eco``, ``check-fourstate-netlist-eco``
     - pass at both levels, RTL and final netlists
   * - ``check-recursion-eco``
     - pass, 6 cycles (bound 16)
   * - ``check-scan-eco``
     - pass: partition chains of 1,643 and 1,644 flops, and the top's six
       chains
   * - ``check-slvt-eco``
     - pass: 14.2% partition, 0.64% top
   * - ``check-engine-bench-eco``
     - pass, all twelve runs
   * - ``check-top-frozen``
     - pass: the top's DEF and netlist equal release 1.0's byte for byte
   * - ``check-macros-eco``
     - pass, no ``fakeram_256x128`` in six netlists
   * - ``check-flat-eco``
     - FAIL on the view comparison: flat func setup +11.1 ps, hold +9.1 ps
       (shift +364.2 ps, +9.1 ps) all met, but the views read each
       partition's ``in_ready`` 10.1 ps more pessimistic than flat timing,
       over the tolerance of 10 ps (16 ports, both modes)
   * - ``check-equiv-registers-eco``, ``-final-eco``
     - FAIL: the synthesized netlist's proof ended INCONCLUSIVE after
       2,400 s with 312 of 6,573 registers undecided, as on the working tree
       (run equiv_registers_eco); the final netlist's proof was still
       running when this record was written

The view comparison misses because the partition's Liberty views are written
from the router's extraction (about a tenth more wire capacitance), while
flat timing of release 1.1 reads sign-off's (runs/flat_signoff_parasitics.rst).
The view is the pessimistic side and the top meets timing through it, but
the views should be written from sign-off's extraction; that changes the
views the top is timed with and needs a new top sign-off, so it is left
open. The 312 undecided registers are the twelve running norms, whose next
state holds the four 14-bit squares of the column norm unit. Sign-off's equiv
check passes and its rtl check passes with 1,208 of 20,232 points on random
cycles.
