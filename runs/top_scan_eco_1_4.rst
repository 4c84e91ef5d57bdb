Release 1.4: top scan ECO
=========================

Release 1.4 gives the top 36 scan chains in place of six. Chain 4p+c is
chain c of ``u_engine<p>`` with ports of its own, chain 32 is the old
``est_clk`` chain, and the old ``core_clk`` chain of the top is cut into
chains 33 to 35. The change is made by ECO stages on the routed release 1.0
top database (``flow/top_1_4.mk``, scripts in ``flow/top_1_4/``), with the
partition of release 1.3 under every partition instance.

Run
---

Run top_scan_1_4 is ``make r14-top-stages runs/sqrd_top_1_4.png
r14-synth-top`` from an empty ``build/release_1_4/sqrd_top`` on 8 threads.
The stages from 5_1_start to the shift summary and the picture took
2 min 28 s, most of it in the GDS merge. The router's part is small: the
incremental global route took 1.8 s and the detailed route 4.1 s.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0 to 31
     - ``core_clk``
     - one partition chain
     - chain c of ``u_engine<p>`` for chain 4p+c
   * - 32
     - ``est_clk``
     - 1,608
     - the old chain 4, in the same order
   * - 33
     - ``core_clk``
     - 1,343
     - old chain 5 up to ``u_scatter.g_column[1].u_stage.u_main.q[133]``
   * - 34
     - ``core_clk``
     - 1,344
     - up to ``u_gather.g_column[1].u_stage.u_main.q[114]``
   * - 35
     - ``core_clk``
     - 1,344
     - the rest of the old chain 5

Neither cut fell on a synchronizer stage, so no cut moved.

Cells and nets
--------------

Against ``build/sqrd_top/6_final.def`` no start cell moved or changed size,
and the 366 clock nets have the same connections and wires.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Reason
   * - added, chain end buffers
     - 2
     - ``scan_out_33_buffer`` and ``scan_out_34_buffer`` drive the new ports
       at the two cuts, where the flop's QN also drives logic
   * - added, slew and load buffers
     - 25
     - partition scan outputs and port wires along the edges
   * - added, hold buffers
     - 13
     - new scan paths at FF in shift mode
   * - removed
     - 8
     - repeaters of the old ``u_engine3`` to ``u_engine4`` links
   * - fillers
     - 45 out, 108 in
     - fill under the new cells, and fill of the sites left open

The removed cells are ``rebuffer2074``, ``load_slew3060``, ``rebuffer90``,
``rebuffer94``, ``rebuffer91``, ``rebuffer2076``, ``rebuffer96`` and
``rebuffer98``. They carried chains 0 to 3 from ``u_engine3`` along the
spine to ``u_engine4``. Chains 12 to 19 now leave and enter at the east and
west edges, and keeping these repeaters would have added 75 um or more of
new wire each, up to a 460 um net along the spine. The repeaters at both
ends of those links and every repeater of the other 24 links are kept, and
the old port buffers stay with their paths (``input2436`` and ``hold3677``
on chains 32 and 33, ``output2647`` to ``output2652`` on chains 28 to 32
and 35, ``scan_out_4_buffer`` and ``scan_out_5_buffer`` on chains 32 and 35).

The router routed 112 nets again, 11.1 mm of wire in all, and also changed
the wires of one functional net beside them (``_08056_``). Two functional
nets changed loads: the QN nets of the flops at the cuts now also drive the
chain end buffers.

Pins
----

Each scan port stands on the edge nearest its chain end, as the query
found it, which matches the sides of the plan for the partitions. West and
east pins are on M4 at least 0.48 um from any other pin. North and south
pins are on M7 tracks outside the reserved bands and their wide-metal
spacing and clear of the straps, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - west (M4)
     - 19
     - chains 0 to 3 and 16 to 19, 32, ``scan_in[33]``
   * - east (M4)
     - 17
     - chains 12 to 15 and 28 to 31, ``scan_out[35]``
   * - south (M7)
     - 19
     - chains 4 to 11, ``scan_out[33]``, ``scan_in[34]``, ``scan_out[34]``
   * - north (M7)
     - 17
     - chains 20 to 27, ``scan_in[35]``

The free places nearest the partition pins on the west and east edges are
the seven old scan places and the ends of the data pin rows, so
``scan_out[3]``, ``scan_in[32]``, ``scan_in[33]``, ``scan_out[14]``,
``scan_in[15]``, ``scan_out[15]`` and ``scan_out[35]`` stand near y = 78 um
and chains 16 to 19, 28 to 31 and ``scan_out[32]`` near y = 210 um. The pin
list with places is ``reports/5_2_scan.txt`` of the run.

Timing
------

Release 1.3 and release 1.4 from the router's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func 1.3
     - 42.6
     - 26.1
     - 209.0
     - 11.5
   * - func 1.4
     - 43.7
     - 26.0
     - 209.8
     - 12.8
   * - shift 1.3
     - 345.8
     - 26.1
     - 610.9
     - 11.5
   * - shift 1.4
     - 346.4
     - 26.0
     - 611.2
     - 12.8

The worst hold path of 1.3 was ``scan_in[3]`` into ``u_engine0``, whose port
moved. In 1.4 the worst at FF is ``est_data[253]`` at +12.79 ps, the same
path and figure as in 1.3. The paths from the scan inputs and to the scan
outputs read, in both modes, +16.2 ps of hold at FF (``scan_in[35]`` into
``u_gather.g_column[1].u_stage.u_main.q[119]``) and +56.8 ps to
``scan_out[33]``. TNS is zero everywhere.

Router DRC: 0 violations, 0 antenna violations, no net left without wires.

Traps met
---------

- The first route left 9 metal spacing violations between M7 pins and the
  band blockages next to them. The router keeps wide-metal spacing (72 nm)
  from a blockage, so the track next to a band is not free. The scan stage
  now widens every blockage and strap by that spacing before it picks a
  track.
- Hold repair on placement estimates at a margin of 15 ps left
  ``scan_in[35]`` at -0.42 ps in the extracted func report at FF, because
  its M7 wire is faster than the estimate. At 40 ps it ends at +16.2 ps.
- With the fillers in place, repair legalized the chain end buffer of
  chain 33 80 um from its flop. The fillers now come out before repair.
- Repair left the partitions' scan outputs over their slew limit (up to
  772 ps against 320) while the partitions were held, so they stay free.
- Repair put a buffer at each north and south input port, where no row
  stands, and the one of ``scan_in[34]`` went 130 um into the west strip
  with two more behind it. Those port nets are held during design repair.
- The new fillers took the default names, which repeat those of removed
  release fillers of other sizes, so they have a prefix of their own.
- The traps of ECO detailed routing (DRT-1231) did not appear.

Port buffers (runs top_1_4_a, r14b, r14c)
-----------------------------------------

The first sign-off run on this layout, top_1_4_a (``signoff run
signoff/sqrd_top_1_4.toml``, stopped after ``ir`` once the miss below was
clear), failed ``electrical`` on one item: ``port_buffers: 12 ports meet
logic with no buffer or pad between``, ``scan_in[4]`` to ``scan_in[11]``,
``scan_in[20]`` and ``scan_in[24]`` to ``scan_in[26]``. Every other check
that it reached passed, ``frozen`` with the eight removed repeaters. These
are north and south inputs whose nets design repair is kept off (above), so
their M7 wires end on a partition's scan pin with no cell between.

The hold stage now gives every new scan input that feeds a partition pin or
a flop directly a ``BUFx4_ASAP7_75t_R`` at the cell it feeds, before repair
runs: 20 ports, the twelve above and eight west, east and cut inputs whose
first load was a flop or a partition. Run r14b (stages 5_3 to 6_shift again
on the same 5_2 database) then read ``scan_in[35]`` into
``u_gather.g_column[1].u_stage.u_main.q[119]`` at -0.50 ps of hold at FF in
both modes, against +42.3 ps on the estimate at a margin of 40 ps: the
estimate takes the long M7 wire for a slow one, so the buffer at its end
switches later there than once extracted. Run r14c, at a margin of 60 ps,
reads +11.05 ps on the same path, which is the top's worst hold path.

.. list-table:: Run r14c, the router's extraction, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - 43.8
     - 26.2
     - 209.8
     - 11.1
   * - shift
     - 346.4
     - 26.2
     - 611.2
     - 11.1

The ECO now adds 61 cells: 2 chain end buffers, 20 port buffers, 22 slew
and load buffers and 17 hold buffers. It removes the same 8 repeaters, and
the router routed 133 nets again with 0 violations and 0 antenna
violations. The scan pins and the functional pins passed their checks
(``check_scan_pins.py``, ``make check-top-ports-1_4``), and the shift
simulation passed a pattern through all 36 chains of this layout
(``make check-scan-1_4``). The stages took 68 s from 5_3 on.

Open and unchecked
------------------

- Sign-off of this layout is recorded in runs/release_1_4.rst.
- The stop of the routing stage on router violations was seen to work (the
  first route), and its stop on antenna violations was never triggered.
- A kept repeater of neighbouring partitions may add up to 75 um to a
  port net, and on several of them the router runs M6 along the die edge for
  30 to 70 um. The router warned once (DRT-9970) that ``scan_in[15]`` lies
  close to the east edge on M4.
- The incremental router was made to take the changed nets by
  reconnecting one pin of each inside its window. The stage was not tried
  without that.
- Hold of the scan inputs is repaired on placement estimates with a margin
  sized from one measured path (``scan_in[35]``), not by a repair on the
  extracted wires.
