Partition timing views written with the wires
==============================================

The flat run (runs/flat_first.rst) showed that the partition's Liberty views
understated its clock insertion. Flat, the clock took about 250 ps from
``u_engine6/core_clk`` to the ``out_valid`` register at SS, while the slow
view's arc from ``core_clk`` to ``out_valid`` left room for about 90 ps.
Partition outputs left 100 to 170 ps later flat than the view said, and the
top had been balanced and closed on those views.

Cause
-----

The views are written by ``flow/engine/abstract.tcl`` from the final
database, after extraction. The router's extraction writes a SPEF, but unless
it runs in its timing mode the timer of the same session sees no wires. Its
log says so on every view::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.

So every view was written with no wire delay and no wire load, in the clock
tree as well as on the data paths. The partition's final report and its shift
report were timed the same way, which is why the flow's final report read
+60 ps where sign-off read +26 ps. The top's final stage already extracted in
the timing mode.

We checked this by timing the partition alone with its final SPEF and the
view's own constraints: ``core_clk`` to the ``out_valid`` port takes 468 ps,
of which 218 ps is the clock tree, against 273 ps in the view.

Fix
---

The partition's extraction now runs in the timing mode in the final, shift
and abstract stages (the option is set in ``tools/router.mk``). Nothing in the
layout changed: the final database is the same file as before, and only the
reports and the views were written again.

.. list-table:: Slow and fast views, first table entry
   :header-rows: 1

   * - Arc
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``core_clk`` to ``out_valid`` (ps)
     - 273.4
     - 414.5
     - 139.1
     - 208.2
   * - ``max_clock_tree_path`` (ps)
     - 178.9
     - 238.8
     - 92.3
     - 130.4
   * - ``min_clock_tree_path`` (ps)
     - 129.6
     - 194.1
     - 69.4
     - 104.6

The check
---------

``make check-flat`` now also times the top alone through the partition's
views, as sign-off does, in both modes at SS and FF, and compares the worst
slack through every port of every partition with the flat run. Flat, a port is
taken at the leaf pins of its net inside the partition (the driver of an
output, the loads of an input). It fails where the two differ by more than
10 ps, where a port is timed on one side only, or where a port group has no
setup comparison in any mode (``scripts/compare_views.py``).

Two things in the flat session had to change for the comparison to mean
anything:

* The port budgets count from the register nearest the mean clock arrival.
  Flat, the partitions' 46,000 registers joined that mean, so the reference
  moved by about 60 ps from the top's own and every path from or to a top
  port shifted with it. This was the open item of runs/flat_first.rst. The
  flat session now takes the mean over the top's registers alone, as sign-off
  does when the partitions are macros.
* The top bounds ``scan_en`` in func mode by a delay that ignores clock
  latency, which a view cannot honour inside the partition (it differed by
  the partition's insertion, about 210 ps). For the comparison only,
  ``scan_en`` is timed as an input against ``core_clk`` in both sessions, as
  the partition's own constraints time it. The top's bound is still judged
  flat.

On the views written before the fix, against the same top and flat run, the
check fails with 336 differences:

.. code-block:: text

    func  setup in_ready           8     8 +245.64 ps u_engine7/in_ready
    func  setup out_valid          8     8 +194.01 ps u_engine7/out_valid
    func  setup in_data*           8  1576 -94.59 ps u_engine1/in_data[12]
    func  hold  in_ready           8     8 -113.44 ps u_engine7/in_ready
    func  hold  in_data*           8  1576 +54.62 ps u_engine1/in_data[12]
    views: 336 differences over 10 ps or gaps

On the new views every group of all eight partitions agrees within 3 ps, in
both modes (worst ``u_engine7/scan_out[1]``, -2.96 ps in setup).

Top closed on the new views
---------------------------

Timed through the new views, the top of commit 050a4df missed hold by 0.4 ps
at ``u_engine0/scan_in[1]``. The top's flow was rerun from its floorplan on
the new views. The partition's LEF is the same file, so the floorplan came out
as before, while timing-driven placement and repair saw the new arcs. The tree builder now starts the partitions'
clock pins earlier for their larger insertion: ``core_clk`` latency spans
311 to 589 ps (323 to 539 before), and hold repair after the tree inserted
3,018 buffers (3,106 before).

.. list-table::
   :header-rows: 1

   * - Top
     - Flat setup, func SS (ps)
     - Flat hold, FF (ps)
     - Top through the views, setup (ps)
     - Top through the views, hold (ps)
     - Views against flat
   * - 050a4df, old views (old flat check)
     - +0.2
     - +1.4
     - +60.4
     - +11.6
     - not compared
   * - 050a4df, old views
     - +19.6
     - +1.0
     - +60.4
     - +11.6
     - up to 246 ps
   * - 050a4df, new views
     - +19.6
     - +1.0
     - +27.3
     - -0.4
     - within 3 ps
   * - rebuilt on the new views
     - +6.8
     - +8.8
     - +53.4
     - +8.8
     - within 3 ps

The first row is the check as it was, whose port budgets came from the whole
hierarchy; the others use the top's registers. On the rebuilt top the worst
flat setup path is the ``scan_en`` bound into the scan enables of
``u_engine2`` (6.8 ps under the 909 ps bound), and the worst flat hold is in
the estimate FIFO (+8.8 ps, the same path and slack as the top alone). The
flow's own final report of the rebuilt top reads +42.6 ps setup and +12.8 ps
hold.

Not covered
-----------

* The views carry the partition's own 5% derates, and the top applies its
  derates to the views' delay arcs again. The comparison shows this costs
  less than 3 ps at the ports, so we left it.
* The typical view was written the same way but is not compared, since no
  check times the typical corner flat.
* ``scan_en`` in shift mode is a constant and has no path on either side.

Sign-off of the rebuilt top
---------------------------

The first sign-off of the rebuilt top (top3) failed on two checks that both
came from the partition's own report. The partition's final stage had run
again for the new extraction mode, which wrote its GDS anew (same layout, new
date), so ``levels`` found no partition run that had judged that GDS, and the
top's power left the partitions out (7.7 mW against 356.3 mW recorded).
After the partition's sign-off ran again (engine4, SIGNOFF PASS, 29 passed,
lock, goals and record judged), the top passed as well:

.. code-block:: text

    SIGNOFF PASS sqrd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
   * - partition, engine4
     - +0.0255
     - +0.0127
   * - top on the old views, top2
     - +0.068
     - +0.011
   * - top rebuilt on the new views, top4
     - +0.0557
     - +0.0085
