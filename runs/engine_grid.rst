Power grid of the partition
===========================

The plan gave the partition M1 rails with M4 and M5 straps. We built that
grid first in ``flow/engine/pdn.tcl`` on the first netlist, and then changed
it twice.

M4 straps
---------

Horizontal M4 straps run parallel to the rails. In every placement we tried,
they cut the rails under them off the grid.

.. list-table::
   :header-rows: 1

   * - M4 straps (width, spacing, pitch in um)
     - Result
   * - 0.12, 0.096 or 0.15, 10.8, between rails
     - pdngen could not reach the rails in a band about 1.4 um wide around
       each strap pair, and stopped
   * - 0.12, 0.15, 10.8, straps across rails of both nets
     - the grid was built, and the check found 12 rail pieces of each net, with
       92 cells on them, cut off
   * - 0.12, 0.15, 10.8, each strap over a rail of its own net
     - pdngen made no via from an M2 rail to the M4 strap above it, and the
       same 12 pieces of each net were cut off

A stack from an M2 rail to an M5 strap has to land on M4, and a strap nearby
blocks it. A rail under a strap that runs the full width of the core then has
no stack anywhere along its length. The M4 straps were dropped. The rails are
joined to the M5 straps alone, and the M5 straps also carry the macros' M4
supply bars. The grid now passes the connection check on both nets.

M5 pitch
--------

With M5 strap pairs every 5.4 um, the flow's estimate of static drop (default
switching activity, 4 mW for each macro, typical corner, fed from the M5
straps) read well over the partition's budget of 1.0%. Halving the pitch
brought the worst point down by 40% and routing stayed clean.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - Netlist
     - Power
     - Worst drop VDD / VSS
     - Mean drop
     - Router faults
   * - 5.4 um
     - first
     - 129 mW
     - 2.18% / 2.12%
     - 0.19%
     - 0
   * - 2.7 um
     - first
     - 126 mW
     - 1.28% / 1.43%
     - 0.07%
     - 0
   * - 2.7 um
     - third
     - 135 mW
     - 1.53% / 1.46%
     - 0.08%
     - 0
   * - 2.7 um
     - fifth
     - 133 mW
     - 1.39% / 1.32%
     - 0.08%
     - 0

The worst points lie in the lanes (``g_lane[1]`` near x = 35 um, y = 105 um),
and fewer than 0.1% of the supply pins drop by more than 1%.

Not checked
-----------

These figures are the flow's own estimate with default activity, not the
sign-off drop, which uses the workload's activity and the kit's resistances.
If sign-off reads more than 1.0%, the next steps are a pitch of 1.8 um or
wider straps over the lanes.
