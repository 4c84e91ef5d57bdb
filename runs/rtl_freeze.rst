RTL freeze and outlines
=======================

The RTL is frozen at commit 48719ee, the last commit that changes rtl/. The
partition signed off on it (run engine2), and the top's first sign-off run
(top1) found no fault in it. Later changes to the RTL need a reason from a
report, the review table or a failing test, written in the commit.

The outlines below follow from the planned 53% utilization of the routed
partition, so that they can join the limits as goals on ``die_area_um2``.

Partition
---------

``scripts/engine_floorplan.py`` sizes the core from the synthesized netlist
(33,896 cells, 4,752 um2) and the four SRAMs (2,809 um2), with 9% planned
growth from scan, clock tree and repair, at 53% of the core. It rounds the
core to the site and row grid and adds the margin of the ring.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - core
     - 127.008 x 127.44 um, 16,186 um2
     - engine2
   * - die
     - 127.872 x 131.76 um, 16,848 um2
     - engine2
   * - cells, taps and macros over the core
     - 52.1% on the routed partition
     - engine2
   * - growth from the synthesized netlist
     - 33,896 to 38,204 cells, cell area 4,752 to 5,569 um2 (+17%)
     - engine2

Top
---

``scripts/top_floorplan.py`` places two rows of four partitions of that die
with a spine between the rows, sized from the bus wires over half the M4 and
M6 tracks, channels that keep the partitions' straps on the top's M5 pitch,
and west and east strips that hold the crossing FIFO, the parser and the
output stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 589.824 x 288.9 um, 170,400 um2, ratio 2.04
   * - spine
     - 23.22 um
   * - channels
     - 1.728 um
   * - strips
     - 35.5 um each

The top's die is from the floorplan of the first top sign-off run (top1). The
grid was then reworked for the IR drop (commit 050a4df), and the outline,
spine, channels and strips stayed as above in the signed-off top
(runs/signoff_make.rst).
