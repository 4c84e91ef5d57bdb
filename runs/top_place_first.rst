First placement of the top
==========================

We floorplanned and placed ``sqrd_top`` with ``make top-place`` on the top's
first netlist (13,416 cells) and the partition's first abstract
(129.168 x 133.92 um, from its placed database, so with no clock tree inside).
Timing is at SS with 5% derates, the func constraints, ideal clocks and
placement parasitics. Every flop of the top was a scan flop and chains 4 and 5
were stitched.

The scatter and gather stages were held to the spine by a placement region
(``u_scatter*`` and ``u_gather*``). The region spanned the whole width of the
spine, so it could only bind them in y.

Cause
-----

The run missed by more than two periods. The worst path stayed inside one
gather stage:

::

  Startpoint: u_gather.g_column[1].u_stage.turn[2]$_DFFE_PP_
  Endpoint: u_gather.g_column[1].u_stage.u_main.q[161]$_DFF_P_
     16  112.6   71.9   49.5  284.5 v load_slew14242/Y (BUFx6f_ASAP7_75t_SL)
     20  108.0   69.8   78.1  362.6 v rebuffer10585/Y (BUFx6f_ASAP7_75t_SL)
      1   96.8  813.0 1480.7 1843.3 v _21468_/Y (AO332x1_ASAP7_75t_SL)
                            -2121.2   slack (VIOLATED)

The select gate ``_21468_`` was placed in the west strip at x = 21.5 um, its
flop at x = 567.3 um. The stages were not spread along the spine by column.
Global placement had already packed them at the two ends of the die:

.. list-table::
   :header-rows: 1

   * - Cells
     - Mean x with the region (um)
     - Mean x without it (um)
   * - ``u_scatter`` column 1
     - 33
     - 170
   * - ``u_scatter`` column 2
     - 492
     - 319
   * - ``u_gather`` column 1
     - 552
     - 354
   * - ``u_gather`` column 2
     - 541
     - 478

The partitions' columns start at 27, 162, 298 and 433 um. The same global
placement without the region put every stage by its column, and did so with
or without register spreading. The region alone caused it.

Fix
---

The region was removed. The spine still holds the stages, because its rows
are the only ones in front of the partitions' pins. 96% of the scatter and
gather cells landed inside the spine's rows after global placement, and the
rest in the strips beside its ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the region
     - Without it
   * - worst setup slack, core_clk (ns)
     - -2.121
     - +0.125
   * - worst setup slack, est_clk (ns)
     - +0.324
     - +0.321
   * - TNS (ns)
     - -995.2
     - 0
   * - HPWL after global placement (um)
     - 896,980
     - 283,782

Unchecked
---------

Paths into and out of the partitions were timed against the first abstract,
whose clock pin carried no insertion delay. Hold was not judged before the
clock tree.
