Release 1.3: partition area recovery
====================================

Release 1.2 fills 56.61% of the release 1.0 outline against the
specification's 53%. Release 1.3 lays the partition out again in that
outline, with the same ports, pins and pin order, from a netlist and flow
settings that carry less area. It keeps what the partition does at its
ports, cycle for cycle, and is judged by the benches of release 1.2. The
breakdown that guided the work is runs/area_breakdown.rst.

Every figure below comes from the layout's own report (``cell_area_um2``
and ``utilization_pct`` of flow/engine/report.tcl: cells, taps and macros
over the 16,185.9 um2 core, with the router's estimates or extraction), or
from scripts/area_breakdown.py where a class is named. Sign-off's figures
follow in the last section. The experiment runs used the 1.0 floorplan and
the stage scripts of the release, at 4 or 8 threads (the 1.3 netlist gave
the same figures at both).

Where the area was
------------------

The breakdown named three removable parts of the 731.5 um2 that 1.1 added
to 1.0 and that 1.2 kept:

* 2,874 flops that load under an enable recirculate through a hold
  multiplexer, 350.3 um2, of which 2,351 are AO32x1 cells wired as AO22.
* 2,513 hold buffers (199.1 um2), 1,741 of them ending at a scan input.
* The third tone context, egress record 3 and the per-context norms, about
  925 um2 gross, which the three-tone schedule needs (below).

A fresh layout of the 1.2 netlist in the 1.0 outline (run base) reached
56.83% at global route, so re-implementation alone gives nothing back.

Attempt 1: hold repair to the margin that sign-off needs
--------------------------------------------------------

Release 1.0 repairs hold to 15 ps (runs/engine_route_first.rst), and
sign-off of 1.2 read +13.8 ps at FF, so nearly all of that margin stayed
unused. A probe built the clock tree on the placed 1.2 netlist without hold
repair and read the hold slack of every scan flop's pins:

.. code-block:: text

   scan inputs   6,574: below 0 ps 4, below 5 ps 27, below 10 ps 542, below 15 ps 1,458
   data inputs   6,534: below 0 ps 185, below 5 ps 199, below 15 ps 202

Run hold5 (1.2 netlist, ``HOLD_SLACK_MARGIN`` 5 ps) gave 56.23% against
56.83% at global route, and the routed layout kept +7 ps of hold and +18 ps
of setup. A power recovery pass at global route (run rp,
``repair_timing -recover_power 100``) changed no cell.

Attempt 2: clock gates in place of hold multiplexers
----------------------------------------------------

eco/1_3/rtl.patch puts every wide register bank that loads under an enable
behind a clock gate on the free-running clock, with its whole load condition
as enable and SE on ``scan_en`` (105 gates). Registers, widths, names and the
schedule are 1.2's. Synthesis gives 4,970.6 um2 against 5,371.9 um2 (32,876
cells, 6,574 flops, 133 gates), and only 182 hold multiplexers are left.

A first sign-off run of the partition (run sqrd_engine_1_3_a, stopped
after its RTL check) passed the lock, design, crossings, [frozen], bench,
equiv and coverage checks, and its RTL check could not read the RTL:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 275 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

``u_egress.queue`` and the reciprocal registers ``mantissa`` and
``exponent`` were arrays whose elements loaded on different gated clocks,
which the RTL reader keeps as memories with write ports on several clocks.
Each element is now a register of its own in a generate block
(``u_egress.g_queue[*].entry``, ``g_reciprocal[*].held_mantissa`` and
``held_exponent``), with the arrays assigned from them, and the reader then
leaves no memory.

The register-by-register proof of the final netlist then found 12 clock
gates on one side only: those of the R entries (1, 2), (2, 1) and (2, 2) of
each egress record, which no step writes or reads. Synthesis removed their
registers as unread but keeps every clock gate, so the gates drove nothing.
These entries now get neither a register nor a gate (121 gates in all).

Laid out with the 5 ps margin (run r13_a, first patch), the partition reached 52.54%
placed, 53.73% after the clock tree and 54.12% routed. Two things took the
difference. Hold repair on the tree added 1,181 buffers, 527 of them in
front of ``u_ingress.input_beat``, which now takes ``in_data`` (input delay
0 ps) straight into gated flops. At global route the repair then padded
917 ends that met the margin already:

.. code-block:: text

   [INFO RSZ-9495] 917 endpoints meet hold too narrowly for coupling and variation.
   They are padded for up to 0.6 % of the area (3 % under skew on purpose)
   ...
       final |     168 |     644 |            0 |    +0.6% |   9.420 |   0.000 | ...

Attempt 3: cells of smaller drive and no padding
------------------------------------------------

The stock list of cells that may not be used bars every ``xp`` cell (the
smaller drives, such as INVxp33 and NAND2xp5, and the hold buffers HB1xp67
to HB4xp67) to ease congestion. Synthesis keeps that list, and release 1.3
lifts it for layout only (``R13_DONT_USE`` in flow/release_1_3.mk), so that
placement and timing repair size cells off the critical paths down and pad
hold with the HB buffers. Its hold repair also pads no end that meets the
margin (``HOLD_REPAIR_ARGS=-hold_missed_only``), so sign-off, not the
padding, judges the margin.

Runs hb, hbhm and hbhm0 were meant to free the four HB buffers alone, but
the pattern that was to bar the other ``xp`` cells named no cell, which the
logs show::

   [WARNING STA-0101] there is no library cell '[A-GI-Z]*xp*_ASAP7*'.

They therefore freed every ``xp`` cell but the half adder. Run hbonly then
freed the HB buffers alone, with the other settings of hbhm, and ended at
54.07% routed: nearly all of the gain is the smaller drives, and the final
list says so. The routed partition has no overflow and no DRC violation,
and sign-off's electrical checks pass.

.. list-table:: Global route, 1.3 netlist (runs m5t4, hb, hbhm, hbhm0, cl30)
   :header-rows: 1

   * - Run
     - Settings
     - Placed
     - Tree
     - Global route
     - Setup, hold (ps)
   * - m5t4
     - margin 5 ps
     - 52.54%
     - 53.73%
     - 54.12%
     - +11, +9
   * - cl30
     - as m5t4, 30 sinks a leaf
     - 52.54%
     - 53.89%
     - 54.27%
     - +10, +8
   * - hb
     - margin 5 ps, xp cells
     - 51.37%
     - 52.71%
     - 53.04%
     - +14, +8
   * - hbhm
     - as hb, no padding
     - 51.37%
     - 52.56%
     - 52.56%
     - +13, +5
   * - hbhm0
     - as hbhm, margin 3 ps
     - 51.37%
     - 52.54%
     - 52.58%
     - +13, +4
   * - hbonly
     - as hbhm, HB cells alone freed, on the release netlist (52.83% with every xp cell, run r13_d)
     - 52.95%
     - 54.05%
     - 54.07%
     - +11, +5

Settings hbhm became release 1.3's. With them the netlist of the first
patch was routed at 52.56% (+18 ps setup, +3 ps hold by the router's
extraction), and the placed layout was already smaller, because placement
and timing repair sized cells down to the smaller drives. The two later
fixes of the patch (above) drew synthesis anew at 5,009.1 and then
5,048.2 um2, and the release's partition (run r13_d) is routed at 52.83%,
with +18 ps of setup and +4 ps of hold by the router's extraction.

What else was examined
----------------------

* Synthesis for area (``-goal area`` on the 1.2 RTL) gave 5,397.7 um2
  against 5,371.9 um2 at the default goal, so it was not taken.
* A larger clock leaf (30 sinks, run cl30) added area.
* The three-tone schedule holds its state no longer than a tone needs it.
  In the 1.1 cycle table (model/sqrd_schedule.py) a tone's running norms
  are read until its step 3 selection at cycle 74 and its working columns
  until the write-back of q3 at cycle 94, against the 64 cycles between two
  tones of a context if only two contexts were kept. The egress records and
  the queue hold R and the output beats until the detector takes them.
* No two-tone table was found: ``model/schedule_search.py exact
  --contexts 2 --select 1 --forward`` finds none with a column norm latency
  of 6 cycles (139,763 nodes) or 5 cycles (1,577,639 nodes), and with 4
  cycles it had not ended after 10 minutes, when we stopped it (run
  two_tone_1). Design review row 19 stays open.
* Widths of the column norm path were not changed. The accuracy targets of
  release 1.1 rest on them, and the area left to recover did not need it.

Breakdown after the change
--------------------------

scripts/area_breakdown.py on the 1.0, 1.2 and 1.3 layouts (run
area_breakdown_3, the release's partition of run r13_d), um2:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.2
     - 1.3
   * - flops and scan swap
     - 2,099.4
     - 2,397.0
     - 2,397.2
   * - clock gates
     - 5.5
     - 7.3
     - 31.8
   * - logic, remapped and resized gates, ties
     - 3,074.2
     - 3,407.3
     - 2,896.6
   * - repair, port and scan buffers
     - 188.5
     - 215.4
     - 203.7
   * - hold buffers
     - 137.4
     - 199.1
     - 41.5
   * - clock tree
     - 63.6
     - 74.0
     - 118.2
   * - total
     - 5,568.7
     - 6,300.2
     - 5,689.0
   * - utilization
     - 52.09%
     - 56.61%
     - 52.83%

The hold multiplexers went from 2,874 (350.3 um2) to 185 (20.5 um2). The
clock tree grew by 44 um2 over 1.2, because 93 more gated nets each get
leaves of their own.

What was not checked here
-------------------------

The figures above are the router's. Sign-off's timing, power and
utilization of the 1.3 layout are in runs/release_1_3.rst (run
release_1_3, 52.83%, setup +27.0 ps, hold +2.9 ps).
