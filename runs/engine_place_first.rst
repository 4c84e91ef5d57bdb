First placements of the partition
=================================

We placed ``sqrd_engine`` with ``make engine-place`` on five successive
netlists, each from a full synthesis of the RTL as it stood, with the outline
derived from that netlist. Timing is at SS (0.63 V, 100 C) with 5% derates,
the func constraints, ideal clocks and placement parasitics. Every flop was a
scan flop and the four chains were stitched.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells placed
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Worst register to register (ns)
     - Utilization
     - SLVT
   * - first (32,796 cells)
     - 34,540
     - -0.058
     - -0.113
     - 2
     - +0.022
     - 47.9%
     - 9.9%
   * - second (33,146 cells)
     - 35,021
     - -0.053
     - -0.097
     - 2
     - not taken
     - 48.0%
     - 9.7%
   * - third (34,279 cells)
     - 36,138
     - -0.071
     - -0.117
     - 2
     - +0.059
     - 51.0%
     - 12.9%
   * - fourth (32,370 cells)
     - 34,351
     - -0.057
     - -0.107
     - 2
     - +0.045
     - 51.3%
     - 9.2%
   * - fourth, ports buffered
     - 34,767
     - -0.082
     - -0.156
     - 2
     - +0.085
     - 51.6%
     - 13.9%
   * - fifth (34,656 cells), ports registered
     - 36,837
     - +0.060
     - 0
     - 0
     - +0.060
     - 50.9%
     - 10.2%

The target for the placed partition is a worst slack no worse than -0.045 ns
(5% of the period). On the first four netlists it is missed by the same two
ends, and every other path meets. Sign-off asks for a buffer at every port
that switches, and with those buffers in place the two ends lose another
25 ps. The fifth netlist meets the target with 60 ps to spare.

Cause
-----

Both failing paths run from an input port straight to an output port through
logic alone. From the third netlist:

::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: in_ready (output port clocked by core_clk)
    456.033 v core_rst_n (in)
    479.566 v remap2922/Y (AND2x2_ASAP7_75t_SL)
    486.695 ^ remap2929/Y (INVx2_ASAP7_75t_SL)
    502.706 v remap2931/Y (OAI22x1_ASAP7_75t_SL)
    432.000   data required time
    -70.706   slack (VIOLATED)

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: out_valid (output port clocked by core_clk)
    456.033 v core_rst_n (in)
    477.984 v remap2885/Y (AND2x4_ASAP7_75t_SL)
    432.000   data required time
    -45.984   slack (VIOLATED)

The partition's port budgets give 450 ps outside on each side. A path from an
input to an output therefore has 909 - 27 - 450 - 450 = -18 ps before its
first cell, so no layout can meet it. The paths are in the RTL:

* ``sqrd_ingress`` drives ``in_ready`` as ``rst_n && ready``, and ``ready``
  depends on ``in_data[192]`` (the first-beat bit) through the check of the
  pending slot. Both ``core_rst_n`` and ``in_data[192]`` reach ``in_ready``
  through two to three gates.
* ``sqrd_egress`` drives ``out_valid`` as ``rst_n && count != 0``, so
  ``core_rst_n`` reaches ``out_valid`` through one gate.

Fix
---

The layout cannot mend these paths, so the RTL had to drive ``in_ready`` and
``out_valid`` from registers. The fifth netlist is built from RTL that does
so. ``sqrd_ingress`` passes every beat through an input register and drives
``in_ready`` from a flop, and ``sqrd_egress`` drives ``out_valid`` and
``out_data`` from flops with two queue entries behind them. No path from an
input port to an output port is left, and the placed partition meets setup
everywhere.

Not checked
-----------

The register-to-register figure of the second netlist was not taken. Hold at
this stage is before the clock tree and is not judged. The fifth netlist was
built from RTL that was not yet committed.
