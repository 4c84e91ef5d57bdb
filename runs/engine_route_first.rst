First full passes of the partition
==================================

We took ``sqrd_engine`` from the netlist to GDS and its abstract with
``make engine-final engine-abstract``. The clock tree is bounded to 30 ps of
skew, the constraints are read again behind the tree, and hold is repaired at
FF with ``scan_en`` free. Timing below is from extracted parasitics of the
final database, with SS for setup and FF for hold, unless a section says
otherwise. The runs are named A to I in the order they were made.

Seams between stacked macros
----------------------------

With the two macros of each stack abutted (run A), the router left one fault
at each stack, where the upper macro's lowest pin (``rd_out[0]``, 48 nm above its
edge) is reached next to the M4 obstruction of the lower macro:

::

  violation type: Metal Spacing
    srcs: net:_05419_ inst:u_store.g_bank\[0\].u_bank.g_macro\[0\].u_ram
    bbox = (17.1280, 44.1600) - (17.1520, 44.2080) on Layer M4

We now leave 0.48 um (ten M4 pitches) between the macros of a stack. From
run B on, the router finished without faults.

Outline against the routed utilization
--------------------------------------

The first outline planned for 16% of cell growth from the scan netlist to the
routed partition, the middle of what the kit's blocks have shown. The first
pass grew by 7.1% and ended at 49.3% utilization against the 53% that the
specification asks of the routed partition. We set the growth to 7%, which
shrank the core from 128.30 x 129.60 um to 126.14 x 127.44 um on the third
netlist. The port buffers of run H then took the growth to 9.1% and the
utilization to 53.3%, so run I plans with 9% and ends at 52.2%.

Hold at the store inputs
------------------------

With a hold margin of 10 ps for repair, four paths into the macros' data and
address pins missed hold by up to 10 ps once extracted, though they met under
the repair's estimates. The worst:

::

  Startpoint: u_ingress.beat_tag[3]$_DFFE_PP_
  Endpoint: u_store.g_bank[1].u_bank.g_macro[1].u_ram
     83.89 ^ u_ingress.beat_tag[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    147.84 v u_store.g_bank[1].u_bank.g_macro[1].u_ram/wd_in[52] (fakeram_256x64)
    102.24 ^ u_store.g_bank[1].u_bank.g_macro[1].u_ram/clk (fakeram_256x64)
     50.00   library hold time
     -9.98   slack (VIOLATED)

The macro's clock arrives 18 ps after the register's, and the macro wants
50 ps of hold. A margin of 25 ps on every end added about 2,750 cells, took
utilization over 53%, and left these four paths where they were. We raise the
hold uncertainty at the macros' clock pins alone while repair runs
(``MACRO_HOLD_UNCERTAINTY``), and keep the margin for the other ends at
15 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Macro clock uncertainty
     - Hold misses apart from the two port paths
     - Cells
     - Utilization
   * - C
     - 10 ps
     - 8 ps (the SDC's)
     - 4, worst -9.98 ps at a macro
     - 37,927
     - 52.3%
   * - D
     - 25 ps
     - 8 ps
     - 4, worst -9.98 ps at a macro
     - 40,681
     - 53.6%
   * - E
     - 10 ps
     - 28 ps
     - 2, worst -3.93 ps at a scan input
     - 38,111
     - 52.4%
   * - F
     - 15 ps
     - 33 ps
     - none
     - 38,835
     - 52.7%

Port buffers
------------

A sign-off run on run G (``--only`` the layout and timing checks) failed the
electrical check on the ports:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 380 ports meet logic with no buffer or pad between:
        core_rst_n, in_data[0], in_data[100], in_data[101], in_data[102] and 375 more

The repair stage of placement now puts a buffer on every port before it
repairs the design (run H, 205 input and 217 output buffers). The same checks
on run H then passed electrical, and failed slack only at the two port paths.

Figures of the latest passes
----------------------------

Run G is the fourth netlist with the settings of run F, run H adds the port
buffers, and run I is the fifth netlist, whose RTL registers ``in_ready`` and
``out_valid``, with the outline derived again for 9% of growth. Setup is at
SS and hold at FF, from the flow's own extraction of the final database.

.. list-table::
   :header-rows: 1

   * - Item
     - Run G
     - Run H
     - Run I
   * - die (um)
     - 125.712 x 129.600
     - 125.712 x 129.600
     - 128.304 x 131.760
   * - utilization (cells, taps and macros over the core)
     - 52.8%
     - 53.3%
     - 52.2%
   * - setup, func: WNS / TNS (ns)
     - -0.087 / -0.166
     - -0.109 / -0.211
     - met, worst +0.049
   * - worst register path (ns)
     - +0.070
     - +0.091
     - +0.049
   * - worst hold, func and shift (ns)
     - -0.018
     - +0.000
     - +0.004
   * - clock tree
     - 353 buffers, skew 15 ps
     - 349 buffers, skew 13 ps
     - 470 buffers, latency 274 to 284 ps, skew 10 ps
   * - hold buffers
     - 1,924
     - 1,968
     - 1,862
   * - global route
     - no overflow, tightest 94%
     - no overflow, tightest 97%
     - no overflow, tightest 93%
   * - detailed route
     - 0 faults
     - 0 faults
     - 0 faults, 232,616 um of wire, 397,301 vias
   * - SLVT
     - 16.6%
     - 16.6%
     - 6.3%

In runs G and H the setup misses are only the two port paths of the placement
record (``core_rst_n`` and ``in_data[192]`` to ``in_ready``, ``core_rst_n`` to
``out_valid``). In run G one more end missed hold, by 1.2 ps, from
``in_data[192]`` to ``u_ingress.beat_first``, which repair left because the
same cone fed ``in_ready``. The port buffers of run H mended that. Run I meets
setup and hold everywhere, in both modes.

Sign-off of run I
-----------------

We ran the sign-off command on run I with ``--only`` the placement, macro,
grid, routing, antenna, timing, clock and electrical checks, in its own
folder of the build. All passed:

::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       10 of 10 items passed
  figures: setup_slack_ns=0.025332 hold_slack_ns=0.014073

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, SS
     - +0.025
     - +0.036
   * - func, TT
     - +0.134
     - +0.022
   * - func, FF
     - +0.190
     - +0.014
   * - shift, SS
     - +7.730
     - +0.036
   * - shift, FF
     - +7.862
     - +0.014

Sign-off reads 24 ps less setup slack at SS than the flow's own extraction
(+0.049 ns), and reads a clock skew of 20 ps, a port skew of 11 ps and a
clock slew of 29 ps. Its utilization is 52.2%, with no router faults.

Not checked
-----------

The rest of sign-off (the function and logic checks, equivalence, crossings,
power, drop, DRC and LVS) was not run on these databases. The abstract (LEF
and a Liberty view for each corner, each written in a session of its own from
the constraints without driving cells) comes from run I. The drop figures are
the flow's estimate in the grid record. Run I was built from RTL that was not
yet committed.
