Floorplan of the top
--------------------

The top holds the eight partitions in two rows of four, with a horizontal
spine between the rows. The bottom row is placed R0 and the top row MX, so the
signal pins of every partition (north edge, M5) face the spine. A strip on the
west edge holds the ``est_*`` ports, the crossing FIFO and the parser, and a
strip on the east edge holds the ``det_*`` ports and the output stage. The
scatter and gather pipelines sit in the spine, one register stage per column
of partitions.

.. list-table::
   :header-rows: 1

   * - Column
     - Bottom row (R0)
     - Top row (MX)
   * - 0 (west)
     - ``u_engine0``
     - ``u_engine4``
   * - 1
     - ``u_engine1``
     - ``u_engine5``
   * - 2
     - ``u_engine2``
     - ``u_engine6``
   * - 3 (east)
     - ``u_engine3``
     - ``u_engine7``

``scripts/top_floorplan.py`` derives every size below from the partition's
abstract LEF and the top's netlist, and writes them for the floorplan stage,
which prints them in ``reports/1_plan.txt``. The figures here are those of the
signed-off top (commit 050a4df, runs/signoff_make.rst), for a partition
abstract of 127.872 x 131.76 um with 423 signal pins and M5 supply straps every
2.7 um, and for the top's netlist of 13,416 cells of 2,302 um2.

Sizes
~~~~~

Spine height
   Every column of the spine is crossed by the scatter bus going east and by
   the gather chain, which together carry about as many wires as one
   partition has signal pins (423). The horizontal layers that the top owns
   there are M4 (48 nm pitch) and M6 (64 nm pitch), 36.5 tracks per micron
   together. We count on half of them for the buses, since the rest goes to
   the power grid, the pin escapes and local wiring. That needs 23.2 um,
   which we round up to 23.22 um so that the core height is a whole number of
   rows.

Die height
   Two partitions and the spine make a core of 286.74 um, and a margin of
   1.08 um on each side gives 288.9 um. The edge pins need far less (below).

Die width
   Twice the height is 577.8 um. We round the width up to a whole number of
   M7 band periods (12.288 um), so that the reserved share of M7 is exactly
   a third, which gives 48 periods, 589.824 um and a ratio of 2.04.

Channels
   The columns of partitions repeat at a multiple of 10.8 um, the least
   common multiple of the M5 track pitch and the partition's own M5 strap
   pitch. The partitions' M5 pins then stay on the top's tracks, and one M5
   strap pattern of the top lines up with the straps of every partition
   (see the power grid below). We take the first such pitch that leaves at
   least 1.2 um between partitions, which keeps every channel between 1.2 and
   12 um. Here the pitch is 129.6 um and the channels are 1.728 um. They are
   plain channels and hold no rows.

Strips
   What is left of the width goes to the two strips, 35.496 um each. With the
   spine, the rows for the top's own cells cover 30,287 um2, of which the
   synthesized cells take 7.6% (the flow stops above 50%). Scan flops, the
   clock trees and repair add to that, and the spine's low density leaves its
   rows free for the buffers that the long spine wires need.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 589.824 x 288.9 um, ratio 2.04
   * - core margin
     - 1.08 um
   * - partition origins (x)
     - 36.576, 166.176, 295.776 and 425.376 um
   * - spine
     - 23.22 um between the rows
   * - channels
     - 1.728 um (at most 12 um)
   * - west and east strips
     - 35.496 um each
   * - row halo at partitions
     - 2 um

Edge pins
~~~~~~~~~

The ``est_*`` ports, both clocks, both resets, ``scan_en``, ``scan_in`` and
``scan_out[4]`` are placed on the west edge. The ``det_*``, ``sts_*`` and the
other ``scan_out`` ports are placed on the east edge. ``scripts/top_pins.py``
places them on M4 tracks at 0.48 um (ten tracks), centred on the spine. Each
bus is split in two halves, with its handshake, the clocks and the resets
between them, so that ``core_clk`` enters level with the spine that its tree
follows. The east edge has the most pins (271), which span 130.1 um, less
than half of the die height, so the pins do not set the height.

From release 1.4 the 72 scan ports stand on the edge nearest their chain's
end (Top level, Scan). The ports of the chains of ``u_engine0`` and
``u_engine4`` and of chain 32 are on the west edge, those of ``u_engine3``
and ``u_engine7`` on the east edge, those of ``u_engine1`` and ``u_engine2``
on the south edge and those of ``u_engine5`` and ``u_engine6`` on the north
edge. Chains 33 to 35 follow their end flops. ``scan_en`` stays on the west
edge.

M7 reservation
~~~~~~~~~~~~~~

A third of the M7 tracks over the whole outline belongs to the modem's fabric.
We reserve them in regular bands: in every period of 192 M7 tracks
(12.288 um), the last 64 tracks are covered by a routing blockage on M7 that
spans the die height. A blockage covers the metal of its own tracks only
(from 16 nm left of the first track's centre to 16 nm right of the last), so
the neighbouring tracks keep their normal spacing and stay usable. At
589.824 um the die has 48 periods, so 3,072 of the 9,216 M7 tracks are
reserved, in 48 bands.

No top wire or via may land in a band. The M7 straps of the power grid are
placed between the bands, which keeps every via stack from the mesh down to
the partitions out of them.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Placement
   * - M1, M2
     - horizontal
     - rails, 18 nm
     - along the rows of the strips and the spine
   * - M5
     - vertical
     - 0.12 um, VSS and VDD 0.192 um apart, at the partition's own strap
       pitch (2.7 um)
     - over the strips, the channels and the spine, in line with the
       partitions' own M5 straps
   * - M6
     - horizontal
     - 0.416 um, VDD and VSS 0.096 um apart, both nets every 8.61 um
     - over the whole core, also across the partitions, with one pair
       centred on the centre line of each row of partitions
   * - M7
     - vertical
     - 0.544 um, two straps of each net in every 12.288 um period
     - VDD centred 1.024 and 5.12 um and VSS 3.072 and 7.168 um into each
       band period
   * - M8
     - horizontal
     - 1.6 um, both nets every 6.144 um
     - VDD centred 1.536 um and VSS 4.608 um into each period
   * - M9
     - vertical
     - 1.6 um, both nets every 6.144 um
     - as M8

The partitions' signal pins leave on M5 into the spine, between the
partitions' own M5 supply straps. The top's M5 straps continue those straps
across the spine, so they feed the spine's rails without standing in front of
any pin. A first grid that left the spine without M5 in front of the columns
dropped 15% in the middle of the spine.

The partitions' supply pins are M5 straps. The top's M6 straps cross them and
are joined by vias, and M6 reaches the mesh through M7 straps outside the
bands.

Sign-off draws each partition's current from its supply pins at the
partition's centre line, so the M5 pins (0.12 um wide, about 3.8 ohm/um)
carry it from the nearest M6 strap. The M6 pitch is therefore derived from
the distance between the centre lines of the two rows (154.98 um), divided
into the whole number of pitches nearest to 8.64 um (18 of 8.61 um), and the
VDD and VSS pair straddles both centre lines. Each M6 strap then carries its
row's current sideways to the pins, so M7 holds two straps of each net in
every band period, which halves the length of M6 between feeds, and the M6
straps are 0.416 um wide.

Vias from M6 to M7 and from M7 to M8 use a cut pitch of 78 nm, and vias
from M8 to M9 one of 114 nm, because the kit's spacing rules for V6 and V8 are
wider than pdngen's default arrays.

The mesh is fed at a checkerboard of bumps, VDD and VSS alternating, at a
pitch of 24.576 um in both directions. Each bump is a 16 um pad, and it feeds
the M9 straps of its net under the pad at five points along each strap (at
its centre and 3 and 6 um above and below). pdngen ends each M9 strap at its
last via to M8, so no point is placed within half a mesh pitch (3.072 um) of
the core edge. The points are written to
``power_sources.toml`` in the build folder, in the form that the sign-off
command takes for ``[power] sources``. The die holds 24 x 12 bumps, which
give 1,392 feed points on each net.

The static drop budget at the top is 2.0% of the supply. We sized the bump
pitch from a figure reported for this kit with a similar mesh: at 1.6 W/mm2,
bumps 50 um apart for each rail, fed through points under 16 um pads, gave
1.3%. We expect about 2.3 W/mm2 here (32 macros at 4 mW, eight partitions of
about 33,000 cells and the top, about 0.37 W over 0.16 mm2). The drop grows
with the power density and with the area that each bump serves, so 50 um
bumps would give about 1.9%, too close to the budget. At 24.576 um each rail
has a bump per 1,208 um2 instead of 2,500 um2, which brings the estimate to
about 0.9%. That figure assumed each partition's current spread over its
whole pins. With sign-off's draw at the centre line the first grid read 2.7%,
and the M6 and M7 straps above were changed for it.

``make top-ir`` checks the grid with the router's drop analysis on the
placed top, fed at the same points. It models the grid as sign-off does:

- every layer has the kit's sheet resistance (M9 at 0.4 ohm/sq), in place of
  the platform's values, which leave M8 and M9 nearly ideal,
- each partition draws 43.6 mW, the power of its own sign-off run, from a
  0.2 um piece of each supply pin at its centre line, and the full pins are
  kept as plain M5.

On the first grid this read 20.1 mV where sign-off read 18.9 mV, so it is
slightly pessimistic. The router's analysis with the partition's power spread
over whole pins read 0.6% on the same grid.

Rows and placement
~~~~~~~~~~~~~~~~~~

Rows exist only in the strips and the spine. After the partitions are placed,
the rows are cut with a 2 um halo, and every row piece outside the strips and
the spine is removed before taps are inserted, so the channels hold no cells.
The scatter and gather stages need no region of their own, because the
spine's rows are the only ones in front of the partitions' pins. A region over
the spine made the placer pack the stages at the two ends of the die.

Clock trees
~~~~~~~~~~~

The ``core_clk`` tree runs from the west edge along the spine to the eight
partitions' clock pins and the top's own flops. Each partition's timing view
gives its own insertion delay (about 240 ps at SS, runs/partition_views.rst), and the tree builder
starts the partitions' pins that much earlier than the top's flops, so the
partitions' port registers and the spine's registers see the same edge. The
``est_clk`` tree stays in the west strip.

Checks
~~~~~~

``scripts/check_top_floorplan.py`` reads a DEF of the floorplan, the
placement or the routed top, and fails when any of these does not hold:

- ``u_engine0`` to ``u_engine3`` form the bottom row from west to east in R0,
  and ``u_engine4`` to ``u_engine7`` the top row in MX, in the same columns,
  with a spine between the rows.
- Every channel between partitions of a row is at most 12 um wide.
- The die ratio lies between 1.8 and 2.2.
- The M7 blockages span the die height, are regular, and reserve a third of
  the M7 tracks (within 0.2%).
- No M7 wire or via of any net, supply nets included, lies in a band.
- No signal net uses M8 or M9, and the flow's top signal layer is M7.
- Every ``est_*`` pin is on the west edge and every ``det_*`` pin on the east
  edge, on M4, with all 256 bits of each data bus present.
- Every feed point of ``power_sources.toml`` lies on an M9 wire of its net,
  counting a strap from end point to end point.
