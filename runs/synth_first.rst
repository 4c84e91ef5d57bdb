First synthesis of both levels
==============================

This is the first synthesis of the full RTL of each level, run with
``make synth``. Both levels were built at 0.909 ns on the slow corner (SS,
0.63 V, 100 C) with RVT and LVT cells, the func constraints of each level, and
every register of the RTL kept under its own name. SLVT was not offered, so
its share is left to timing repair in layout. The partition was built with its
four ``fakeram_256x64`` macros, and the top with each ``sqrd_engine`` as a
black box. The settings are in ``tools/synth.tcl`` and the ``SYNTH_*``
variables of the Makefile, and the lines that synthesis printed are kept in
``tools/log/synth_first.log``.

The partition was built a second time a few minutes later, after edits to the
egress, the norm updater and the store, and both runs are listed.

Counts
------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Against estimate
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - RVT / LVT / SLVT
   * - ``sqrd_engine``, first run
     - 27,000
     - 32,796
     - +21%
     - 5,295
     - 4,556
     - 2,752 (4 macros)
     - 71.0% / 29.0% / 0%
   * - ``sqrd_engine``, second run
     - 27,000
     - 33,146
     - +23%
     - 5,354
     - 4,597
     - 2,752 (4 macros)
     - 68.5% / 31.5% / 0%
   * - ``sqrd_top``
     - 14,000
     - 13,416
     - -4%
     - 5,639
     - 2,302
     - (8 partitions)
     - 97.6% / 2.4% / 0%

The cells exclude macros and partitions. Of the partition's cells in the first
run, 26,189 are logic once buffers, inverters and ties are taken out. Keeping
every register costs about 5% of cells by the tool notes, so the partition
without that rule would still be about 15% over its estimate. The partition's
estimate should be corrected in the specification to about 33,000 cells, and
the floorplan sized from this count. Both counts lie well under the locked
ceilings of 54,000 and 28,000.

Timing
------

Synthesis reports slack by its own estimate of the layout, which counts wire
loads, the clock tree and port buffers, and also by ideal clocks with wires by
fan-out alone and no repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack, estimate of layout (ps)
     - Worst internal path, estimate (ps)
     - Worst slack, ideal clocks (ps)
   * - ``sqrd_engine``, first run
     - -61 (to ``out_data[205]``)
     - -39 (``u_norm_update``)
     - -229
   * - ``sqrd_engine``, second run
     - -58 (to ``out_data[200]``)
     - not read
     - -131 (``u_norm_update.high_re_s2``)
   * - ``sqrd_top``
     - +6
     - +6 (``u_gather`` turn to clock gate)
     - +21

The partition's worst path by the estimate is an output port. Synthesis counts
a port delay from the clock source, so the depth of its estimated clock tree
(160 ps) and an output buffer are charged to every port path. Sign-off counts
the same budget from the mean clock arrival at the registers, where the path
(220 ps against 432 ps inside) has room. The internal misses are real and lie
in the norm updater (``inner_im`` to ``low_im_s2``, about 20 cells through a
row of full adders) and the lanes (``high_s2`` to ``sum_re_s3``). In the
second run, with ideal clocks and no repair buffers, the worst path runs from
``u_rsqrt.valid[4]`` through a fan-out of 39 into
``u_norm_update.high_re_s2``.

Findings for the RTL
--------------------

* ``in_ready`` of the partition depends on ``in_data[192]`` and on
  ``core_rst_n`` through logic (``sqrd_ingress``). Both ports carry a 450 ps
  outside budget, so the path from the scatter stage through the partition
  and back cannot meet 909 ps. ``in_ready`` should come from a flop.
* ``out_valid`` depends on ``core_rst_n``, and ``out_data`` is a read of the
  output FIFO, not a flop. Both fit inside the budget but leave the partition
  less margin than its port registers would.
* Synthesis warns of 15 reads of three-entry arrays by two-bit indexes in the
  scheduler, egress and engine. Simulation gives x for the fourth index and
  the netlist any value, which the equivalence check has to take as free.

Not checked
-----------

These figures rest on synthesis's estimate of the layout. Placed timing is in
the partition's own run records. The store macros have a typical view only,
so every path through them is an estimate.
