First full pass of the top
==========================

We ran ``make top-final`` through floorplan, placement, clock tree, routing
and fill on the top's first netlist and the partition's abstract of
125.712 x 129.6 um, whose timing views came from the partition's routed
database. The die is 577.536 x 284.58 um with channels of 3.89 um. Setup is
reported at SS and hold at FF, both with 5% derates and the func constraints.
The pass ends with the GDS merged with the partition's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Parasitics
   * - placement
     - +0.059
     - 0
     - -0.007 (ideal clocks)
     - placement estimate
   * - clock tree
     - +0.047
     - 0
     - +0.005
     - placement estimate
   * - global route
     - +0.062
     - 0
     - +0.005
     - global routes
   * - final
     - +0.076
     - 0
     - +0.005
     - extracted

The router left no violations, and global routing no overflow (165 gcell
edges over the adjusted capacity, all with free tracks). The wire is
303,833 um, of which 6,170 um is on M7, and none on M8 or M9.
``check_top_floorplan.py`` passed on the routed DEF, so no wire or via of the
top lies in a reserved M7 band. The top holds 21,291 cells without taps and
fill, 0.6% of them SLVT.

The first routing repaired timing on the global routes without reopening
them, so the nets that the repair changed kept their old guides. The
incremental global route now opens before the repair and closes after it.
That moved the final figures from +0.084 ns of setup and +0.001 ns of hold
to +0.076 ns and +0.005 ns.

Clock tree
----------

``core_clk`` has 4,039 sinks: the top's 4,031 flops and the eight
partitions' clock pins. The tree reaches the partitions' pins at about
184 ps and the top's flops between 337 and 533 ps, because each partition
adds about 200 ps of its own (the ``max_clock_tree_path`` of its view).
``est_clk`` reaches its 1,608 flops in the west strip between 219 and 226 ps.

::

  [INFO CTS-0901]  Latency 336.5 - 532.8 ps, skew 196.4 ps, largest slew at a register 37.5 ps, wire 9033 um
  [WARNING CTS-0928] By the timer the registers of core_clk lie 112.2 ps apart, over all ways and edges, derates included. That passes -max_skew.

Worst paths
-----------

::

  Startpoint: det_ready (input port clocked by core_clk)
  Endpoint: u_gather.g_column[3].u_stage.out_valid$_DFFE_PP_
                               76.2   slack (MET)

  Startpoint: est_data[182] (input port clocked by est_clk)
  Endpoint: u_est_fifo.g_entry[4].u_entry.q[182]$_DFF_P_
                                4.8   slack (MET)

Hold is thin at the estimate ports. The first routing, extracted without the
router's timing mode, read 0.146 ns of setup and -0.023 ns of hold
(``est_data[4]`` into a FIFO entry), so hold there depends on the extraction
by about 20 ps. The flow repairs hold to a margin of 5 ps.

Static drop
-----------

``make top-ir`` on the placed top, with 45 mW for each partition, gave a
worst drop of 4.2 mV (0.61%) on VDD and 4.4 mV (0.62%) on VSS, against the
budget of 2.0%.

Unchecked
---------

- Sign-off has not run on the top. Its own extraction may move hold at the
  estimate ports by the 20 ps above.
- The partition's abstract changed twice during these runs, and each change
  reran the top from its floorplan. The figures are those of the last
  abstract.
- The clock tree was bounded to 30 ps of skew and the final extraction used
  the router's timing mode. Both are the router's own options, which the
  tools' make include has to supply. These runs gave them on the command
  line.
- Flat timing across the hierarchy, the shift mode and antenna checks were
  not run here.
