Luneville-SQRD plan
===================

Luneville-SQRD is the sorted QR decomposition preprocessor of a 4x4 MIMO
receiver. For every tone it takes the channel estimate H, picks the columns in
order of rising norm, and returns H P = Q R with Q orthonormal, R upper
triangular and P the column order. The block runs at 1.1 GHz on ASAP7 and is
built as eight copies of one hardened partition (``sqrd_engine``) under a top
(``sqrd_top``). Ports, beat formats and reset behaviour are given in the
interface document (doc/interface.rst). This document is the rest of the
specification.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - top level
     - ``sqrd_top``
   * - partition
     - ``sqrd_engine``, instances ``u_engine0`` to ``u_engine7``
   * - ``core_clk``
     - 0.909 ns, setup uncertainty 27 ps, hold uncertainty 8 ps
   * - ``est_clk``
     - 1.111 ns, asynchronous to ``core_clk``, setup uncertainty 33 ps, hold
       uncertainty 8 ps
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` at 1
   * - corners
     - SS (0.63 V, 100 C) for setup, FF for hold, 5% on-chip variation
   * - SRAM
     - ``fakeram_256x64``, four in each partition, 32 in all

Every target holds at SS and at FF. The SRAM has a typical view only, so it
is derated by 10% at every corner, and figures that rest on it are estimates.

The column store change
-----------------------

The 256x128 single-port macro of the earlier plan is withdrawn. Each
partition's store is now four ``fakeram_256x64``, two side by side for every
128-bit word, read and written together. The read is still one cycle, and no
store access lies on the recursion, so the split adds no cycle. The build
makes a run-time copy of the installed platform without ``fakeram_256x128``
(LEF, Liberty and Verilog) and changes nothing else, so an instance of it fails
to link. ``scripts/check_macros.py`` searches every netlist of both levels for
it.

Throughput
----------

A tone costs 64 complex multiplies on the lanes: 16 for normalization, 24
inner products and 24 column updates. With two lanes (``LANES`` in
``rtl/sqrd_pkg.sv``) a partition finishes a tone every 32 cycles in steady
state, so eight partitions give 8 x 1100 / 32 = 275 M decompositions per
second, against the 183 M of four 100 MHz carriers of 3,276 tones on every
other 30 kHz symbol. The detector stream carries three beats a tone, so it
caps the block at 366.7 M tones per second, and the estimate stream (two beats
a tone at 900 MHz) at 450 M.

The bench's workload run measures the rate (``FIGURE tone_cycles``,
``FIGURE decompositions_per_us``). The specification's goals are tone_cycles x
lanes of at most 64 and at least 183 decompositions per microsecond.

Size
----

The requirements estimate 27,000 cells for a partition and 14,000 for the
top's own logic. Synthesis of the design as planned gives the counts below
(runs/synth_first.rst, and the synthesis of commit 48719ee for the partition).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Flops
     - Cell area (um2)
   * - ``sqrd_engine``
     - 27,000
     - 33,896
     - 5,758
     - 4,752
   * - ``sqrd_top`` (own logic)
     - 14,000
     - 13,416
     - 5,639
     - 2,302

The partition is 26% over its estimate, so we correct it to 34,000 cells
(about 38,000 after scan, clock tree and repair). The excess sits in the
egress (about 7,500 cells, which holds R, the order and a whole output tone
in flops), the norm updater (6,300, two 16-bit squares and the scaling
multipliers) and the working register file (4,400). Synthesis also keeps every
register of the RTL, which costs about 5%. Nothing was added to reach a count
and no function was cut. The block is therefore about 285,000 cells at
synthesis (8 x 33,896 + 13,416) against the 230,000 first estimated, and
47,300 unique.

.. include:: plan/engine.rst

.. include:: plan/engine_norms.rst

.. include:: plan/top.rst

.. include:: plan/floorplan_engine.rst

.. include:: plan/floorplan_top.rst

Power and IR drop
-----------------

Static IR drop is shared out as 1.0% of the supply inside a partition and
2.0% at the top, because the two drops add. Each ``fakeram_256x64`` is taken
at 4 mW. The top's M8 and M9 mesh is fed at a regular array of points that
stand for the chip's bumps, and sign-off's drop analysis is fed at the same
points.

SLVT cells are at most 28% of the cells at each level.

.. include:: plan/verification.rst

.. include:: plan/checks.rst

RTL freeze
----------

The RTL is frozen at commit 48719ee. The outlines that the planned 53%
partition utilization gives are recorded in runs/rtl_freeze.rst: a partition
die of 16,848 um2 and a top die of about 170,400 um2.
