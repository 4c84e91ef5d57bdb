Floorplan of the partition
--------------------------

The partition is a block of about 128 by 132 um. Its four ``fakeram_256x64``
macros stand as two columns on the west and east core edges, bank 0 in the
west and bank 1 in the east, each pair stacked from the south core edge. Both
columns face their pins (M4, on the macro's left edge) inward to the logic in
the middle, so the west pair is mirrored (MY) and the east pair is placed R0.
No macro is rotated. All 423 signal pins sit on the north edge on M5, with the
ingress pins in the west half, the egress pins in the east half, and the
clock, reset, status and scan pins between them. Signals route on M2 to M5.
The grid is made of M1 and M2 rails under M5 straps, and the supply pins are
the M5 straps.

``scripts/engine_floorplan.py`` derives the outline and the macro places from
the synthesized netlist, and ``scripts/engine_pins.py`` orders the pins. Both
print what they derive into ``reports/1_plan.txt`` of the partition's build
folder, and write it where the floorplan stage reads it. The settings named
below are those of ``flow/sqrd_engine.mk``.

Sizes
~~~~~

The core is sized so that cells, taps and macros fill 53% of it on the routed
partition.

* Synthesis of the full RTL gives 33,896 cells in 4,752 um2. The scan swap
  replaces its 5,758 flops with scan flops, which adds 420 um2.
* From the scan netlist to the routed partition the cell area grows by the
  clock tree, the hold buffers, the port buffers and timing repair. The full
  passes so far grew by 7.1% to 9.1%, at the low end of what ASAP7 blocks
  that meet timing show, so we plan with 9% (``CORE_GROWTH``). The
  signed-off partition grew by 7.7%, from 5,172 to 5,569 um2
  (runs/rtl_freeze.rst).
* The four macros take 4 x 16.72 x 42 = 2,809 um2, and the taps about 56 um2.
* (5,172 x 1.09 + 2,809 + 56) / 0.53 = 16,042 um2 gives a square core of
  126.7 um. The width is rounded up to a multiple of 0.432 um (site 0.054 um,
  M5 pitch 0.048 um) and the height to a multiple of 2.16 um (row 0.27 um, M4
  pitch 0.048 um), so that macro pins and signal pins land on tracks in every
  copy at the top.
* The core is inset by 0.432 um on the west and east and by 2.16 um on the
  south and north. The south inset puts the macros' M4 pins on tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 127.872 x 131.760 um
   * - core
     - 127.008 x 127.440 um, lower left at (0.432, 2.160)
   * - rows
     - 472
   * - utilization, planned
     - 49.7% placed, 52.5% routed
   * - utilization, signed off
     - 52.1% (runs/signoff_make.rst)
   * - channel between the macro columns
     - 93.57 um
   * - rows above the stacks
     - 42.96 um

Macros
~~~~~~

The instances are ordered by bank and then by word half, so the low half of
each bank (``g_macro[0]``, bits 63 to 0) is the lower macro of its stack.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_store.g_bank[0].u_bank.g_macro[0].u_ram``
     - 0.432, 2.160
     - MY
   * - ``u_store.g_bank[0].u_bank.g_macro[1].u_ram``
     - 0.432, 44.640
     - MY
   * - ``u_store.g_bank[1].u_bank.g_macro[0].u_ram``
     - 110.720, 2.160
     - R0
   * - ``u_store.g_bank[1].u_bank.g_macro[1].u_ram``
     - 110.720, 44.640
     - R0

The two macros of a stack are 0.48 um apart (``MACRO_STACK_GAP``). Abutted,
the lowest pin of the upper macro (``rd_out[0]``, 48 nm above its edge) could
be reached only across the M4 obstruction of the lower one, and the router
left a spacing fault at each stack. A stack is then 84.48 um tall.

A keep-out of 1.08 um surrounds each macro (``MACRO_PLACE_HALO``). The rows
are cut there, and no cell may stand in it. Because the macros are flush with
the core edges, no row beside them is shorter than the rest of its kind, and
every row piece gets taps.

The macros need 50 ps of hold at every corner, which takes about five buffers
on each input. A strip beside the pin edge of each stack is kept free of cells
during global placement by a soft blockage and is left to hold repair. A
stack has 2 x 74 data inputs, so five ``BUFx2`` (0.0729 um2) on each need
54 um2. Over the 84.48 um of the stack at 70% density that is 0.91 um, which
we round up to 0.918 um (17 sites).

Pins
~~~~

The pins are spread along the north edge, four M5 tracks (0.192 um) apart at
least. A track within one pitch of a pair of straps is skipped. The clock pin
takes the free track nearest the middle of the die, and the other pins are
laid out westward and eastward from it in the order below.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports in order
     - Pins
     - x (um)
   * - ingress
     - ``in_data[0]`` to ``in_data[196]``, ``in_valid``, ``in_ready``
     - 199
     - 17.580 to 62.316
   * - middle
     - ``scan_en``, ``scan_in[0:3]``, ``core_rst_n``, ``core_clk``,
       ``sts_busy``, ``sts_norm_clamp``, ``sts_norm_tie``,
       ``sts_rsqrt_sat``, ``scan_out[0:3]``
     - 15
     - 62.508 to 65.484
   * - egress
     - ``out_ready``, ``out_valid``, ``out_data[0]`` to ``out_data[206]``
     - 209
     - 65.676 to 112.716

``core_clk`` is at x = 63.948 um, 12 nm west of the die centre.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
   * - M1
     - rails on the rows
     - 0.018
   * - M2
     - rails over the M1 rails
     - 0.018
   * - M5
     - VSS and VDD strap pairs over the whole core, supply pins
     - 0.12, 0.072, 2.7, first strap centred 1.08 from the core edge

The M5 straps join the rails through via stacks at every crossing, and pass
over the macros, whose supply pins are M4 bars across the macro, joined by V4
vias. The plan named M4 straps as well. They were left out because straps
parallel to the rails block the rail stacks in a band about 1.4 um wide,
and pdngen makes no via from an M2 rail to an M4 strap above it.

The static drop inside the partition is budgeted at 1.0% of the supply, with
4 mW for each macro. The flow's own estimate, with the default switching
activity (133 mW), gives 0.08% on average and 1.4% at the worst point, in
the lanes. It is an estimate, and the drop is judged at
sign-off with the workload's activity.

Taps and scan
~~~~~~~~~~~~~

Taps stand about 50 um apart in each row, shifted by half that in the next
row, with an endcap at each row end (870 taps and 944 endcaps). Each well
belongs to two neighbouring rows, so it has a tap about every 25 um, and no
cell is more than about 12.5 um from one, well inside the 30 um that the kit
allows.

After the floorplan, every flop is swapped for the ASAP7 scan flop of the same
drive and threshold (``DFFHQNx*`` to ``SDFHx*``). Both have QN only, so the
chains invert. The instance keeps its name, and its SE pin goes to
``scan_en``. After a first global placement the flops are stitched into four
chains by location. The core is cut into four vertical strips of equal flop
count, and chain i takes strip i from west to east. Each chain runs south
through the west half of its strip and north again through the east half, in
5.4 um bands that alternate in direction, so that both ends lie under the
north pins. The RTL ties ``scan_out`` low. The tie is taken off and a buffer
at each chain end drives the port. A chain never ends on the first stage of a
synchronizer (the partition has none). ``scan_en`` reaches the flops through a
buffer tree that is built in chain order, with one ``BUFx4`` for every 24
loads on each level.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - 0
     - 1,439
   * - 1
     - 1,440
   * - 2
     - 1,439
   * - 3
     - 1,440

``scripts/check_floorplan.py`` holds the placed DEF and these settings to the
floorplan and scan targets in CI: utilization, keep-outs, macro places and
orientations, pin sides and layers, the four chains, and the routing layers.
