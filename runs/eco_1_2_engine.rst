Release 1.2: partition ECO
==========================

Release 1.2 keeps ``sts_busy`` of the partition asserted while a tone is
held between its beat 0 and its waiting register. The RTL change is
eco/1_2/rtl.patch on the 1.1 sources: ``sqrd_ingress`` gains the register
``u_ingress.half_held``, and ``holding`` gains two OR terms (``half_held``
and ``square_valid && square_last``). Synthesis of the patched copy gives
37,654 cells and 6,574 registers against 37,281 and 6,573. The layout is a
truly incremental ECO on the routed 1.1 partition (flow/engine_1_2.mk, stage
scripts in flow/engine_1_2), so every cell of 1.1 keeps its place.

.. image:: sqrd_engine_1_2_eco.png
   :width: 500

The new and changed cells of the patch in orange, over the routed 1.1
partition (each marker is drawn 3 um larger than its cell), and the
``sts_busy`` register, whose D input was rewired, in purple.

Finding the change
------------------

We compared the fan-in cone of every register D pin, clock gate enable,
macro input and output port of the two synthesized netlists, back to
registers, ports and macro pins, with leaves named by register, port or
macro pin (scripts/eco_cones.py). Synthesis maps each run afresh, so a
structural comparison alone is of no use here: 6,456 of 13,747 endpoints
have cones of another shape. The reshaped cones were then simulated in both
netlists on the same 12,288 random leaf values, drawn in blocks of biased
bits so that wide AND and OR terms toggle, with the cells' Liberty
functions. Exactly one endpoint differs, ``sts_busy$_DFF_P_.D``, and one
register is new. Equal signatures do not prove equality, and sign-off's
equiv check against the 1.2 netlist covers that.

.. code-block:: text

   endpoints compared     13747
   endpoints same shape   7291
   endpoints reshaped     6456 (equal signatures 6455)
   endpoints changed      1
   registers added        1
   patch cells            49

Method
------

The patch holds the 1.2 cone of every changed or new register, 48 gates and
the new flop, with its nets named by the register, port or macro pin that
drives them. The layout stages are:

* 1_cones: the cone comparison, which writes the patch as Tcl data.
* 2_patch: reads the routed 1.1 database, takes the fillers out, and opens an
  incremental global route. ``sts_busy`` lets go of its D net, and the gates
  that then drive nothing are swept (five cells). The new cells are created
  and connected. Each starts at the mean of the cells that it connects to
  and is legalized with every other cell LOCKED, then set PLACED again. The
  1.1 fillers that no new cell covers go back under their own names.
* The new register takes the scan twin of its cell (SDFHx1), as every 1.1
  flop did. It joins the clock leaf net of the nearest flop that
  ``core_clk`` reaches through buffers alone, so no tree is built again, and
  it goes into the chain ahead of the nearest scan flop, with that flop's
  scan enable. The stage fails if any cell of 1.1 moved.
* Wires of every net whose pins changed are destroyed, the incremental
  global route is closed, and 3_route runs the detailed router (5 s, seven
  violations in the first pass, none after).
* 4_repair extracts the routed patch and times it at both corners. It writes
  the database unchanged while setup and hold are met, else it repairs on
  the extracted wires without moving cells, legalizes only new and resized
  cells, and routes the touched nets again.
* 6_final fills the gaps of the patch, writes the database, DEF, netlists
  with and without supplies, SPEF and the per-corner slacks, and merges the
  GDS. The shift-mode report, the abstract (one session per corner), the
  picture and the figures are stages of their own.

The first routed patch connected the cone leaves straight to the register
outputs. That cost the path from ``u_ingress.column_half`` to
``u_ingress.square[6][21]`` 28 ps (setup +0.1 ps instead of +13.0 ps at the
router), because the weak flop output took 3.5 fF more. Leaves with less than
60 ps of setup slack in 1.1 now drive the patch through a BUFx2 of their own
next to the register. Six leaves get one: ``u_scheduler.phase[0..4]`` and
``u_ingress.column_half``. The router's timing of 1.2 then equals 1.1's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - cells placed (without fill and taps)
     - 42,771
     - 42,821
   * - cell area, utilization
     - 6,295.8 um2, 56.58%
     - 6,300.2 um2, 56.61%
   * - setup, slow (sign-off)
     - +19.9 ps
     - +19.9 ps
   * - hold, fast (sign-off)
     - +13.8 ps
     - +13.8 ps
   * - setup, fast / hold, slow (sign-off)
     -
     - +180.3 ps / +37.5 ps
   * - shift setup at SS, hold at FF (sign-off)
     -
     - +7,754 ps / +13.8 ps
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - scan chains (``check-scan-engine`` on the 1.2 netlist)
     - 1,643 and 1,644 flops
     - 1,643, 1,643, 1,644, 1,644 flops, PASS

Sign-off's [frozen] against the 1.1 DEF keeps ports, pins, pin order,
outline, clock tree and placement. Its only exceptions are the new register
(a new sink of the clock tree) and the five removed gates of the old cone.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       7 of 7 items passed, 200 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 5 changes
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        36 of 36 items passed, 369 s
   figures: period_ns=0.909 setup_slack_ns=0.019907 hold_slack_ns=0.013772

.. list-table::
   :header-rows: 1

   * - [frozen] figure
     - 1.2
   * - cells_added
     - 55 (48 gates, 1 flop, 6 isolation buffers)
   * - cells_removed
     - 5
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 92

An earlier layout with the leaf slacks read after the first edits (a fault
of the stage, since mended) isolated twelve leaves and gave 61 cells added
and 100 nets rerouted, with the same slacks. On that layout the checks
lock, design, placement, routing, drc, clocks, crossings, macros and grid
passed (run r12_layout). The drc deck ran on 37 of 182 windows, and antenna
is not applicable (the kit has no antenna rules).

Checks of the flow
------------------

Each own check was seen to fail once on a bad input:

* scripts/eco_cones.py with the netlists swapped: ``not patched: removed
  u_ingress.half_held$_DFFE_PP_``, exit 1. Without the SIMPLE Liberty files:
  ``no Liberty function for AND3x1_ASAP7_75t_L.Y``, exit 1.
* patch.tcl with a patch that names a missing leaf:
  ``[ERROR FLW-0021] patch leaf u_scheduler.phase_missing$_DFF_P_ is not in
  the database``.
* figures.py without the per-corner report: exit 1.

The repair branch of 4_repair, which the ECO did not need, was run once on a
scratch copy of the routed patch with a setup margin of 20 ps: 38 cells
resized, 2 hold buffers, 141 nets rerouted, no routing violation.

Whole sign-off
--------------

The whole sign-off of the 1.2 partition (run sqrd_engine_1_2, 81 minutes
beside other runs) passed 29 checks and failed only record, because
runs/signoff.csv has no row for it yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 610 s
   PASS  slack        36 of 36 items passed, 892 s
   PASS  drc          3 of 3 items passed, 4074 s
   PASS  ir           2 of 2 items passed, 4817 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sqrd_engine_1_2: run once with --record, and commit it
   SIGNOFF FAIL sqrd_engine_1_2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Mutants score 96.7% (control 90.0%), static IR drop is 0.25% and power on
the workload 45.2 mW, as in 1.1.

Open
----

* Record: the run must be repeated with ``--record`` and its row committed.
* The partition bench of build/release_1_2/src is release 1.1's until the
  strict bench of eco/1_2/bench.patch lands, so the bench does not yet
  check the fix itself.
* The abstract is written by the release's own abstract stage and was not
  compared with the top.
* The cone comparison proves nothing by itself: equal signatures are
  trusted, and only sign-off's equiv check shows that the unpatched cones
  are equal.
