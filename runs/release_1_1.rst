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
