Integration notes
=================

``sqrd_top`` is the sorted QR decomposition preprocessor of the 4x4 MIMO
receiver, hardened on ASAP7 for 1.1 GHz. It holds eight copies of the
hardened partition ``sqrd_engine`` (four ``fakeram_256x64`` each, 32 in all)
under its own logic, and it is placed in the modem as one block. Estimates
enter on the west edge in ``est_clk``, results leave on the east edge in
``core_clk``, and the block owns M1 to M9 over its outline except the M7
bands kept for the modem's fabric. Ports, beat formats and behaviour are
given in the Interface document.

This note describes release 1.4. It hands over the partition of release 1.3
byte for byte (final DEF, netlist, LEF and Liberty views, ``make
check-partition-1_4``) and changes only the top's scan chains. The change
was made by ECO stages on the routed release 1.0 top, whose placement and
clock tree are kept, so the outline, the functional pins, the fabric bands,
the supply mesh and the bumps are those of release 1.0.

The figures come from run release_1_4, which signed off both levels of
release 1.4 with the release bars (``sqrd_engine_1_4`` and ``sqrd_top_1_4``)
and ran the release's own checks. Its partition sign-off judged the layout
of release 1.3 again, so the partition's figures are those of that layout.
A figure that rests on another run names it. Coordinates are in um from the
lower left corner of the die.

The figures that are read from the layout or from timing are printed by
``make handoff-figures-1_4`` (``scripts/handoff_figures.py`` and
``scripts/handoff_figures.tcl``), here on the build of run release_1_4, and
we rerun it whenever a level is rebuilt.

Operation
---------

Each partition takes a tone every 32 cycles of ``core_clk`` and works on
three tones at once, one in each of three contexts, on its two lanes. A tone
spends 95 cycles in the partition. The eight partitions together give 275
decompositions per microsecond, against the 183 that the modem needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - latency, beat 0 of a tone in to beat 0 of its result out
     - 133 to 230 cycles back to back (limit 248, 225.4 ns; workload run
       141 to 220, block8 run 133 to 230), 138 to 675 cycles with
       ``det_ready`` low at random (sign-off's bench, run release_1_4)
   * - ``sts_norm_clamp``
     - always 0, because every norm is taken from its working column (the
       pin stays for the interface)
   * - ``sts_busy``
     - high without a gap while a tone is anywhere in the block, five cycles
       behind the block's state (the interface, section Release 1.2)
   * - power on the workload, TT
     - 41.7 mW a partition (28.4 mW of it in the four SRAMs), 340.8 mW
       the block
   * - recursion, norm to the next selection of the same tone
     - 6 cycles (bound 16)

The latency figures are the bench's (runs ``workload``, ``block8`` and
``backpressure``), measured from the transfer of beat 0 on ``est_*`` to the
transfer of beat 0 on ``det_*``. The power is sign-off's on the workload run
(700 tones back to back) at the typical corner.

Changes since release 1.3
-------------------------

Release 1.4 changes only the top's scan ports and chains. Each chain of each
partition now has a pair of top ports of its own, and the top's own flops
form four chains of at most 1,608 flops, so the block has 36 chains in place
of six and the longest holds 1,644 flops in place of 13,152. The 72 scan ports
stand on the edge nearest their chain ends, including the north and south
edges, which carried no pins before.

The ECO added 61 cells to the routed top (2 chain end buffers, 20 buffers at
new scan inputs, 22 slew and load buffers and 17 hold buffers) and removed
8 repeaters of the old chain links from ``u_engine3`` to ``u_engine4``. No
other cell moved or changed size, and the clock tree is release 1.0's.
Nothing changes in the functional mode. The functional ports keep their
pins, layer and order (``make check-top-ports-1_4``), and the behaviour,
latency and throughput are those of release 1.3. The partition is release
1.3's, unchanged.

Changes since release 1.2
-------------------------

Release 1.3 changes only the partition's implementation. Registers that load
under an enable now sit behind clock gates (121 gates a partition against
28), and the partition is placed and routed again in the same outline with
the same pins, at 52.8% utilization against 56.6%. Ports, behaviour,
latency and throughput are those of release 1.2, and the top's layout is
unchanged. The partition's power on the workload falls from 45.2 to
41.7 mW, and its timing views are new. The shift-mode SDC views now leave the
SE pins of the clock gates at X, so that OpenSTA times the registers behind
them as sign-off does.

Changes since release 1.0
-------------------------

Release 1.1 takes every norm from the partition's working column instead of
downdating it, which removes the loss of orthogonality of release 1.0 on
ill-conditioned tones. No two-tone schedule exists for that, so each
partition interleaves three tones, every tone is 23 to 24 cycles later and
the latency limit is 248 cycles instead of 224. ``sts_norm_clamp`` can no
longer be raised. Release 1.2 keeps ``sts_busy`` high over the whole passage
of a tone, where earlier releases let a partition's flag fall for a cycle.
The partition's outline, pins and the top's layout are unchanged, so the
block drops into the same place of the modem. The partition's timing views
are written from sign-off's parasitics instead of the router's extraction,
and its power rose from 43.6 to 45.2 mW.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 589.824 x 288.900 um, origin (0, 0), ratio 2.04
   * - core
     - (1.080, 1.080) to (588.744, 287.820)
   * - partitions
     - two rows of four, 127.872 x 131.760 um each, bottom row R0 at
       y = 1.080, top row MX at y = 156.060, x = 36.576, 166.176,
       295.776 and 425.376
   * - layers
     - signals on M1 to M7 (M7 outside the fabric bands), supply mesh on M8
       and M9

The outline is a rectangle. The functional pins are all on the west and
east edges, and the north and south edges carry scan pins only.

Pins
----

The block has 601 signal pins, 529 functional and 72 scan pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Scan pins among them
   * - west
     - M4
     - 282
     - 19
   * - east
     - M4
     - 283
     - 17
   * - south
     - M7
     - 19
     - 19
   * - north
     - M7
     - 17
     - 17

West and east pins are 0.084 um long into the die and 0.024 um wide, with
their centres on the M4 tracks (y = 0.012 + 0.048 n) at a pitch of 0.48 um
(ten tracks) without a gap along each edge. West pins span x = 0 to 0.084,
east pins x = 589.740 to 589.824. The tables give pin centres from south to
north, and a bus runs with rising bit number northward. The functional pins
stand where they stood in release 1.0. The scan pins take the old scan
places (seven on the west edge, five on the east edge) and the places next
to the ends of the data pin rows.

West edge, 282 pins from y = 78.444 to 213.324:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
   * - ``scan_in[33]``, ``scan_in[32]``, ``scan_out[3]`` (in this order)
     - 3
     - 78.444
     - 79.404
   * - ``est_data[0]`` to ``est_data[127]``
     - 128
     - 79.884
     - 140.844
   * - ``est_valid``, ``est_ready``, ``est_clk``, ``est_rst_n``,
       ``core_clk``, ``core_rst_n``, ``scan_en`` (in this order)
     - 7
     - 141.324
     - 144.204
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``,
       ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]`` (in this order)
     - 7
     - 144.684
     - 147.564
   * - ``est_data[128]`` to ``est_data[255]``
     - 128
     - 148.044
     - 209.004
   * - ``scan_in[16]``, ``scan_out[16]`` and so on to ``scan_in[19]``,
       ``scan_out[19]`` (in pairs)
     - 8
     - 209.484
     - 212.844
   * - ``scan_out[32]``
     - 1
     - 213.324
     - 213.324

East edge, 283 pins from y = 77.724 to 213.084:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
   * - ``scan_out[35]``, ``scan_out[15]``, ``scan_in[15]``,
       ``scan_out[14]`` (in this order)
     - 4
     - 77.724
     - 79.164
   * - ``det_data[0]`` to ``det_data[127]``
     - 128
     - 79.644
     - 140.604
   * - ``det_valid``, ``det_ready``
     - 2
     - 141.084
     - 141.564
   * - ``sts_bad_packet``, ``sts_block_error``, ``sts_busy``,
       ``sts_norm_clamp``, ``sts_norm_tie``, ``sts_orphan_beat``,
       ``sts_resync``, ``sts_rsqrt_sat`` (in this order)
     - 8
     - 142.044
     - 145.404
   * - ``scan_in[12]``, ``scan_out[12]``, ``scan_in[13]``,
       ``scan_out[13]``, ``scan_in[14]`` (in this order)
     - 5
     - 145.884
     - 147.804
   * - ``det_data[128]`` to ``det_data[255]``
     - 128
     - 148.284
     - 209.244
   * - ``scan_in[28]``, ``scan_out[28]`` and so on to ``scan_in[31]``,
       ``scan_out[31]`` (in pairs)
     - 8
     - 209.724
     - 213.084

North and south pins are on M7, 0.084 um long into the die and 0.032 um
wide, with their centres on the vertical M7 tracks (x = 0.016 + 0.064 n).
South pins span y = 0 to 0.084, north pins y = 288.816 to 288.900. They
stand on free tracks outside the fabric bands and the M7 supply straps,
clear of their wide-metal spacing and at least two tracks (0.128 um) apart,
so the spacing along these edges is not regular. Each pin stands at the x of
the chain end that it serves, or on the nearest free track, and its net
runs to the chain end on M6 and M7 over the partition between them. The
tables give pin centres from west to east.

South edge, 19 pins from x = 165.776 to 381.008:

.. list-table::
   :header-rows: 1

   * - Pins (in this order)
     - Count
     - x
   * - ``scan_in[34]``, ``scan_out[33]``
     - 2
     - 165.776, 167.312
   * - ``scan_in[7]``, ``scan_in[6]``, ``scan_in[4]``, ``scan_in[5]``,
       ``scan_out[4]``
     - 5
     - 227.984, 228.752, 228.880, 229.072, 229.264
   * - ``scan_out[5]`` to ``scan_out[7]``
     - 3
     - 233.552, 233.680, 233.808
   * - ``scan_in[8]`` to ``scan_in[11]``
     - 4
     - 358.480, 358.672, 358.864, 359.056
   * - ``scan_out[8]`` to ``scan_out[11]``
     - 4
     - 360.656, 360.848, 361.040, 361.872
   * - ``scan_out[34]``
     - 1
     - 381.008

North edge, 17 pins from x = 227.984 to 381.008:

.. list-table::
   :header-rows: 1

   * - Pins (in this order)
     - Count
     - x
   * - ``scan_in[23]``, ``scan_in[22]``, ``scan_in[20]``, ``scan_in[21]``,
       ``scan_out[20]``
     - 5
     - 227.984, 228.752, 228.880, 229.072, 229.264
   * - ``scan_out[21]`` to ``scan_out[23]``
     - 3
     - 233.552, 233.680, 233.808
   * - ``scan_in[24]`` to ``scan_in[27]``
     - 4
     - 358.480, 358.672, 358.864, 359.056
   * - ``scan_out[24]`` to ``scan_out[27]``
     - 4
     - 360.656, 360.848, 361.040, 361.872
   * - ``scan_in[35]``
     - 1
     - 381.008

A north or south pin is reached on M7 at the die edge, along the pin's own
track, which lies outside every fabric band.

Both clocks enter level with the spine between the rows of partitions, which
their trees follow.

M7 bands for the fabric
-----------------------

A third of the M7 tracks over the whole outline belongs to the modem's
fabric. The block's M7 tracks are vertical at x = 0.016 + 0.064 n
(n = 0 to 9,215). In every period of 192 tracks (12.288 um) the last 64
tracks form a band, covered by an M7 routing blockage over the full die
height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - band k (k = 0 to 47)
     - x = 8.192 + 12.288 k to 12.256 + 12.288 k, y = 0 to 288.900
   * - band width
     - 4.064 um, the metal of 64 tracks
   * - first band
     - x = 8.192 to 12.256
   * - last band
     - x = 585.728 to 589.792
   * - reserved
     - 48 bands, 3,072 of 9,216 tracks (33.3%)

A band runs from 16 nm left of its first track's centre to 16 nm right of
its last, so the fabric must keep its wires on the band's own tracks at the
kit's 32 nm width. The block may route on the tracks next to a band at the
normal spacing. No wire, via or pin of the block lies in a band, supply
included. ``scripts/check_top_floorplan.py`` checks the wires and vias on
the floorplan, placed, routed and final DEF of release 1.0 and on the final
DEF of release 1.4, where ``scripts/check_scan_pins.py`` also checks every
scan pin against the bands. M8 and M9 carry only the block's supply mesh.

Supply
------

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at the slow
corner). The M9 straps are vertical, 1.6 um wide, at a pitch of 6.144 um for
each net: 96 VDD straps at x = 1.536 + 6.144 k and 96 VSS straps at
x = 4.608 + 6.144 k (k = 0 to 95).

The mesh was designed and signed off for a checkerboard of bumps with
16 um pads, 24 columns by 12 rows at a pitch of 24.576 um in both
directions. Bump (i, j) is centred at x = 12.288 + 24.576 i,
y = 9.282 + 24.576 j, and it is VDD where i + j is even and VSS where it is
odd. Each bump feeds the M9 straps of its net under its pad at five points a
strap, at its centre and 3 and 6 um above and below it. Points closer than
3.072 um to the core edge are left out, because the straps end at their last
via to M8. Sign-off's drop analysis takes ideal supplies at exactly these
points, which the floorplan writes to ``build/sqrd_top/power_sources.toml``
and make copies to ``signoff/sqrd_top.power.toml``. The chip must feed the M9
straps at these points or more densely, since the drop figures below hold
only for them.

.. list-table::
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - bumps
     - 144
     - 144
   * - first and last bump centre
     - (12.288, 9.282), (577.536, 279.618)
     - (36.864, 9.282), (552.960, 279.618)
   * - feed points
     - 1,392 (8 to 10 a bump)
     - 1,392 (8 to 10 a bump)

Current and drop
~~~~~~~~~~~~~~~~

The power is sign-off's figure on the bench's workload run
(``test=workload``, 700 tones back to back, mode ``func``) at the typical
corner, where each partition counts with the power of its own run. The
current per rail is that power divided by 0.7 V. Both rows are from run
release_1_4 (``sqrd_engine_1_4`` and ``sqrd_top_1_4``).

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Current per rail (mA)
     - Drop VDD
     - Drop VSS
     - Level's budget
     - Share of the 3% used
   * - ``sqrd_engine``, each copy (the four SRAMs 28.4 mW)
     - 41.66
     - 59.5
     - 0.261% (1.83 mV)
     - 0.256% (1.79 mV)
     - 1.0%
     - 8.7% (VDD), 8.5% (VSS)
   * - ``sqrd_top``, partitions included (the top's own logic 7.5 mW)
     - 340.84
     - 486.9
     - 1.115% (7.80 mV)
     - 1.120% (7.84 mV)
     - 2.0%
     - 37.2% (VDD), 37.3% (VSS)
   * - both levels
     -
     -
     - 1.376%
     - 1.376%
     - 3.0%
     - 45.9% (VDD), 45.9% (VSS)

On average each feed point carries 0.35 mA and each bump 3.38 mA. The two
levels' drops are added at their worst points, which lie in different
places, so the sum is an upper bound. Of the requirements' 3% per rail,
1.62% of each rail (11.4 mV) is not used by the block. The budgets of the
two levels take the whole 3%, so this is margin measured on the layout, not
a share that the plan gives away. The drop inside the chip's grid up to the
feed points comes on top of both levels' figures. The SRAM power rests on a
typical-only view and 4 mW a macro, so the power and the drop are estimates.

Clocks
------

``core_clk`` runs at 0.909 ns and ``est_clk`` at 1.111 ns, asynchronous to
each other. In the ``shift`` mode both run at 10 ns. Each has one tree from
its pin: ``core_clk`` along the spine to the top's flops and the eight
partitions' clock pins, ``est_clk`` in the west strip to the crossing FIFO.
The trees are release 1.0's, and the scan ECO changed no clock net.
Outside a reset, either clock may stop between edges, and no beat is lost.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delays were measured by ``scripts/handoff_figures.tcl`` on the
layouts of release 1.4 (``make handoff-figures-1_4``, run release_1_4). It
times the hierarchy flat, with the top netlist and the eight partition
netlists and the parasitics of both levels' sign-off runs, so the
partitions' own trees are counted sink by sink. A sink is a flop or an SRAM
clock pin. The figures are from the clock pin of the block, with a
``BUFx4_ASAP7_75t_R`` driving it, and without the 5% OCV derate that timing
adds. Least is the earliest arrival over the sinks, most the latest.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Least (ps)
     - Most (ps)
     - Spread (ps)
   * - ``core_clk``
     - SS
     - 56,655
     - 532.7
     - 610.0
     - 77.3
   * - ``core_clk``
     - FF
     - 56,655
     - 306.2
     - 351.8
     - 45.6
   * - ``est_clk``
     - SS
     - 1,608
     - 190.9
     - 217.3
     - 26.4
   * - ``est_clk``
     - FF
     - 1,608
     - 96.9
     - 113.0
     - 16.1

The ``core_clk`` sinks by group:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - the top's flops (4,031)
     - 536.6 to 594.6
     - 306.4 to 340.7
   * - the partitions' flops (52,592)
     - 532.7 to 610.0
     - 306.2 to 351.8
   * - SRAM clock pins (32)
     - 552.0 to 601.5
     - 313.9 to 350.7

The earliest sink at both corners lies in the input stage of ``u_engine5``.
The latest at both corners lies in ``u_engine3``, a pending norm register at
SS and a reciprocal register behind its clock gate at FF. The partitions'
flops arrive on average 15 ps (SS) and 10 ps (FF) after the top's, where
release 1.2 clocked them slightly ahead, because the registers behind the
new clock gates sit one gate deeper in the tree. The partition's views
follow flat timing at its ports closely (section Views).

Skew
~~~~

In ``func`` sign-off (``sqrd_top_1_4``, run release_1_4) reads setup
+56.6 ps at SS and hold +8.5 ps at FF at the top (release 1.3: +55.7 ps and
+8.5 ps). It reads a clock skew of 32.3 ps over the top's own registers
(32.2 ps in 1.3), and a port skew of 9.7 ps for the registers on port paths
against their mean arrival (8.5 ps in 1.3). The worst of these is
``u_gather.g_column[1].u_stage.u_main.q[119]``, the first flop of chain 35,
which now stands on a port path. The clock slew at the registers is
30.5 ps.

Between the top's flops and the partitions' flops the spread is larger
(table above), and flat timing of the whole hierarchy meets with it (``make
check-flat-1_4``, run release_1_4). OpenSTA, which gives the flat
reference, reads setup +27.0 ps at SS and hold +2.8 ps at FF in ``func``,
and +365.2 ps and +2.8 ps in ``shift``. Both worst ``func`` paths lie inside
a partition. The router's timer reads +23.9 ps for the same flat ``func``
setup, mainly because it adds a term where one net drives two inputs of a
gate (run record Flat timing in OpenSTA).

Port budgets
~~~~~~~~~~~~

The budgets below are the delays outside the block, from
``constraints/sqrd_top_1_4.func.sdc`` and
``constraints/sqrd_top_1_4.shift.sdc``. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, the scan ports
included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``est_valid``, ``est_data[255:0]``
     - in
     - ``est_clk``
     - 500
     - 0
   * - ``est_ready``
     - out
     - ``est_clk``
     - 500
     - 0
   * - ``det_valid``, ``det_data[255:0]``
     - out
     - ``core_clk``
     - 400
     - 0
   * - ``det_ready``
     - in
     - ``core_clk``
     - 500
     - 0
   * - ``sts_*``
     - out
     - ``core_clk``
     - 450
     - 0
   * - ``scan_in``, ``scan_out`` of chains 0 to 31 and 33 to 35
     - in, out
     - ``core_clk``
     - 200 in ``func``, 2,000 in ``shift``
     - 0
   * - ``scan_in[32]``, ``scan_out[32]``
     - in, out
     - ``est_clk``
     - 200 in ``func``, 2,000 in ``shift``
     - 0
   * - ``scan_en``
     - in
     - none
     - 909 to every flop and clock gate in ``func``, held at 1 in ``shift``
     - no hold check
   * - ``core_rst_n``, ``est_rst_n``
     - in
     - none
     - 909 to their synchronizers
     - no hold check

The port delays count from the clock as it reaches the block's own
registers, at their mean arrival, not from the clock pin. The registers
outside that launch or capture a port must therefore be clocked at about
the same time as the block's, and the chip's tree must reach the block's
clock pins earlier than those registers by the mean insertion below.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 560.4
     - 408.1
     - 320.7
   * - ``est_clk``
     - 205.8
     - 141.4
     - 105.8

These are sign-off's mean arrivals over the top's registers (``sqrd_top_1_4``,
run release_1_4). Release 1.3 read the same for ``core_clk`` and 205.6, 141.3
and 105.7 ps for ``est_clk``. The flat session of
``scripts/handoff_figures.tcl`` on the same layouts gives a mean of 559.9
and 320.5 ps over the top's ``core_clk`` flops and 205.3 and 105.6 ps for
``est_clk`` at SS and FF, without the derate.

Resets
------

``core_rst_n`` and ``est_rst_n`` are active low and asynchronous at the
pins. Each is synchronized by two flops in every clock that uses it, so the
clocks must run while a reset is applied. A reset is asserted by holding its
pin low for at least 8 cycles of its own clock (7.3 ns for ``core_rst_n``,
8.9 ns for ``est_rst_n``), and it may start and end at any time relative to
either clock. The two resets need no order.

At power-up the core reset must be asserted. It sets every control flop of
both clock domains, because the estimate side takes its state from the FIFO
flush, so the estimator reset is not needed then. ``est_ready`` rises at
most 16 ``est_clk`` cycles after the later reset ends. The parser then
discards estimate beats, with ``sts_resync`` high, until a beat 0 with
``block_start`` set arrives, so the estimator restarts on a block start.

What each reset alone does at the ports is given in the Interface document,
section Resets. In short:

* An estimator reset alone drops the beats in the crossing FIFO and a held
  beat 0, and keeps the configuration. Tones already parsed still leave on
  ``det_*``.
* A core reset alone drops every tone in the block, including the rest of a
  detector tone that was partly sent, and returns the configuration to
  scale 2 and 512 tones. ``det_valid`` falls within 4 ``core_clk`` cycles.
  The detector must find its framing again from the beat number and
  ``block_start`` of the next beats.

Test
----

The block has full scan with 36 chains, none of which crosses between the
clocks. Chain 4p + c is chain c of ``u_engine<p>`` (p = 0 to 7, c = 0 to 3)
on ``scan_in[4p+c]`` and ``scan_out[4p+c]``. Chain 32 holds the top's
``est_clk`` flops, and chains 33 to 35 hold its ``core_clk`` flops in three
consecutive parts. ``scan_en`` set to 1 shifts every chain, and every clock
gate (``ICGx1_ASAP7_75t_R``, 27 at the top and 121 in each partition, 995 in
all) has its SE pin on ``scan_en``, so gated registers shift as well. In
shift both clocks run at 10 ns (100 MHz), and both must be pulsed, since
chain 32 is in ``est_clk``. The SRAMs are not on any chain.

``scan_en`` is timed as a static input, bounded at 909 ps from the pin to
every flop and clock gate in ``func``. The tester must change it at least
one shift cycle before a capture edge, because the change itself is not
timed between the modes.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition chain or contents
     - Clock
     - Flops
     - Inverts
     - In, out
   * - 0, 2
     - ``u_engine0`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - west, west
   * - 1, 3
     - ``u_engine0`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - west, west
   * - 4, 6
     - ``u_engine1`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - south, south
   * - 5, 7
     - ``u_engine1`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - south, south
   * - 8, 10
     - ``u_engine2`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - south, south
   * - 9, 11
     - ``u_engine2`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - south, south
   * - 12, 14
     - ``u_engine3`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - east, east
   * - 13, 15
     - ``u_engine3`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - east, east
   * - 16, 18
     - ``u_engine4`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - west, west
   * - 17, 19
     - ``u_engine4`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - west, west
   * - 20, 22
     - ``u_engine5`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - north, north
   * - 21, 23
     - ``u_engine5`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - north, north
   * - 24, 26
     - ``u_engine6`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - north, north
   * - 25, 27
     - ``u_engine6`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - north, north
   * - 28, 30
     - ``u_engine7`` chains 0, 2
     - ``core_clk``
     - 1,643
     - yes
     - east, east
   * - 29, 31
     - ``u_engine7`` chains 1, 3
     - ``core_clk``
     - 1,644
     - no
     - east, east
   * - 32
     - the top's ``est_clk`` flops (chain 4 of release 1.3)
     - ``est_clk``
     - 1,608
     - no
     - west, west
   * - 33
     - first part of the top's ``core_clk`` flops
     - ``core_clk``
     - 1,343
     - yes
     - west, south
   * - 34
     - second part
     - ``core_clk``
     - 1,344
     - no
     - south, south
   * - 35
     - third part
     - ``core_clk``
     - 1,344
     - no
     - north, east

An inverting chain delivers at ``scan_out`` the complement of the bit that
was shifted in. The top's chains start and end at these flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - First flop
     - Last flop
   * - 32
     - ``u_est_fifo.g_entry[7].u_entry.q[33]``
     - ``u_est_fifo.g_entry[6].u_entry.q[1]``
   * - 33
     - ``u_est_fifo.u_head.q[19]``
     - ``u_scatter.g_column[1].u_stage.u_main.q[133]``
   * - 34
     - ``u_scatter.g_column[1].u_stage.u_skid.q[64]``
     - ``u_gather.g_column[1].u_stage.u_main.q[114]``
   * - 35
     - ``u_gather.g_column[1].u_stage.u_main.q[119]``
     - ``u_gather.g_column[3].u_stage.out_valid``

The lengths, inversions and end flops were traced by
``scripts/scan_chains.py`` on the final netlists of release 1.4 (``make
check-chains-1_4``, run release_1_4_b), which also found each chain in one
clock and no chain ending on the first stage of any of the top's 14
synchronizer flops of that kind. The partitions hold 6,574 flops
each and the top 5,639, 58,231 in all. One pattern takes as many shift
cycles as the longest chain has flops, 1,644 cycles or 16.44 us at 100 MHz,
against 13,152 cycles and 131.52 us in release 1.3. Fully balanced chains
would take 1,618 cycles. The plan (Top level, section Scan) gives the
reasons for the chain layout.

The shift simulation passed on the final netlists of release 1.4 and the
partition of release 1.3 (``make check-scan-1_4``, run release_1_4). It
runs the netlists
without cell delays, with both clocks at 10 ns, ``scan_en`` at 1 and both
resets released, and drives a pseudo-random stream into every ``scan_in``
for 3,304 cycles. Every ``scan_out`` must turn known exactly after its
chain's length and then match its input of that many cycles before,
complemented where the chain inverts.

Sign-off timed the ``shift`` mode (run release_1_4) at setup +365.2 ps at SS
and hold +8.5 ps at FF. Both worst paths start at functional ports, and the
worst path to a scan output has 7.5 ns of setup slack at SS. No test
patterns have been generated, capture has not been simulated, and there is
no fault coverage figure.

The memory change
-----------------

The memory release that the modem tapes out against withdraws the
single-port ``fakeram_256x128``, which the plan of record used for every
column store. Each partition's store is now four ``fakeram_256x64``, two
side by side for each 128-bit word in each of two banks. The read stays at
one cycle, and no store access lies on the recursion, so the split adds no
cycle to it.

``scripts/make_platform.py`` builds the platform that every step of the flow
reads (``build/platform/asap7``). It copies the installed ASAP7 platform of
OpenROAD-flow-scripts (``$FLOW_HOME/platforms/asap7``) file by file, keeping
links as links, and leaves out every file named ``fakeram_256x128.*``. In
the installed kit these are the three views of the macro:

* ``lef/fakeram_256x128.lef``
* ``lib/NLDM/fakeram_256x128.lib``
* ``verilog/fakeram_256x128.v``

The copy is built beside the old one and swapped in only after the script
has compared it with the kit. The script stops with an error when any of the
three views was not found in the kit, when a copied file differs from the
kit's, when the copy holds a file that the kit lacks, or when a view of
``fakeram_256x64`` is missing. ``config.mk`` names no ``fakeram_256x128``
and is copied unchanged. An instance of the withdrawn macro therefore fails
to link at every step.

We ran the script into an empty folder and compared the result with the
installed kit (``diff -r --no-dereference``). The only differences were the
three views:

::

  Only in /opt/orfs/flow/platforms/asap7/lef: fakeram_256x128.lef
  Only in /opt/orfs/flow/platforms/asap7/lib/NLDM: fakeram_256x128.lib
  Only in /opt/orfs/flow/platforms/asap7/verilog: fakeram_256x128.v

The platform copy that the build used (``build/platform/asap7``) gave the
same three lines and one more, for the flow's own marker file ``.complete``.
Note that on a kit that no longer ships ``fakeram_256x128`` the script stops
with an error, and it must be changed then.

The results below show the change in run release_1 (release 1.0). For
release 1.4 the script of ``make check-macros-1_4`` finds no
``fakeram_256x128`` in the synthesized and final netlists of both levels and
four ``fakeram_256x64`` in each partition netlist. Sign-off's bench reads 32
cycles a tone on two lanes and 275 decompositions per us, as in release 1.3
(run release_1_4).

.. list-table::
   :header-rows: 1

   * - Result
     - Target
     - Measured
     - Check
   * - no netlist at any level instantiates ``fakeram_256x128``
     - none
     - none in the synthesized, placed and final netlists of both levels,
       and four ``fakeram_256x64`` in each partition netlist
     - ``make check-macros``
   * - one tone per partition every 64/L cycles on the sustained workload
     - tone_cycles x lanes at most 64
     - 32 x 2 = 64, 275 decompositions per us (183 needed), also 32 cycles
       a tone at 8 tones a block
     - bench runs ``workload`` and ``block8`` in sign-off
   * - norm update to the next selection of the same tone
     - at most 16 cycles
     - 13 (6 in releases 1.1 to 1.3, ``make check-recursion-1_3``)
     - ``make check-recursion``

Views
-----

The block is handed over as two levels, the partition ``sqrd_engine`` and the
top ``sqrd_top`` with its eight partition instances. ``make views-1_4`` writes
every view of release 1.4 from the final databases and the two sign-off runs
into ``build/release_1_4/views/sqrd_engine`` and
``build/release_1_4/views/sqrd_top`` (``make views-1_3``, ``make views-1_2``
and ``make views`` do the same for the earlier releases). The partition's
LEF and Liberty views of release 1.4 are release 1.3's byte for byte
(``make check-partition-1_4``). Nothing there is committed, and the command
rebuilds a view whenever a final database or a sign-off run changes. Times in
the Liberty, SDC and SPEF views follow the ASAP7 libraries (ps and fF in
Liberty and SDC, ns and pF in SPEF).

.. list-table::
   :header-rows: 1

   * - View
     - Files (NAME is ``sqrd_engine`` or ``sqrd_top``)
     - Written by
   * - layout
     - ``NAME.gds``
     - a copy of the final GDS. The top's already holds the eight
       partitions, merged by the flow.
   * - abstract
     - ``NAME.lef``
     - ``write_abstract_lef`` on each level's final database (the
       partition's is the file the top was built on, unchanged since 1.0)
   * - timing model
     - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - ``write_timing_model``, one session a corner, on sign-off's netlist
       and sign-off's SPEF of that corner (SS, FF, TT). The top's reads each
       partition through the partition's view of the same corner.
   * - netlist
     - ``NAME.v``, and ``NAME_pg.v`` with supply pins
     - ``write_verilog`` on the final database
   * - parasitics
     - ``NAME_slow.spef`` (maximum RC), ``NAME_fast.spef`` (minimum RC)
     - copies of the SPEF that sign-off extracted from the final DEF and
       timed the level with
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - ``write_sdc`` after the committed SDC of the mode is read with the
       clock tree marked as built

The top's views of release 1.4 are written from its 1.4 final database,
which holds the 72 scan pins on all four edges. Run release_1_4 wrote and
read back the views of both levels.

In release 1.0 the partition's Liberty views came from the router's
extraction, which reads about a tenth more wire capacitance than sign-off's.
Since release 1.2 they are written from sign-off's own parasitics, so the top
is timed through the views on the same wires as flat timing reads. Every port
of the eight partitions is then within 3.8 ps of flat timing (``make
check-flat-1_4``, run release_1_4), against 10.2 ps with the router's
extraction in release 1.2 (run record Partition views on sign-off's
parasitics). The largest difference is at ``scan_out[0]`` of ``u_engine1``
in ``func`` setup. The ports are compared in the router's timer, which wrote
the views (run record Flat timing in OpenSTA).

Both timing models are written from the functional constraints with the
``set_driving_cell`` lines left out, because the model would otherwise count
the clock port's driver into every arc.

The top's LEF leaves the 48 M7 bands reserved for the modem's fabric free of
obstruction. In the database they are routing blockages, which the abstract
would otherwise report as obstructions over the very tracks they keep for the
fabric, so they are dropped in the session that writes the LEF. Elsewhere
the LEF obstructs the top's own shapes on every layer, grown until
neighbouring shapes merge.

The SDC views are standard SDC and need neither this repository nor the
sign-off installation. The committed constraints count port budgets from the
register nearest the mean clock arrival, through a procedure of the sign-off
installation. In the written files each budget is resolved to a fixed
``-reference_pin`` with the clocks propagated, and clocks, uncertainties,
derates, exceptions, case analysis, drivers and loads appear as plain
commands. The driving cell carries no library name, so each corner takes
``BUFx4_ASAP7_75t_R`` from its own library. ``make views`` checks every
written SDC in an interpreter that knows only SDC commands, and fails on a
helper procedure, a ``source`` line, a variable or a file name.

What the views rest on:

* ASAP7 has a single set of extraction rules. Sign-off writes one
  extraction under the name of each corner (SS, TT, FF), so the slow, fast
  and typical views see the same wires and the difference between the
  corners lies in the cells alone.
* The SPEF views are sign-off's own files, extracted by OpenROAD from the
  final DEF with the platform's via resistance. The router's own extraction
  of the same layout reads about 10% more wire capacitance, so it is used
  neither for the SPEF nor for the Liberty views.
* ``fakeram_256x64`` has a typical view only. Every corner of both levels
  times the macro from that view, with a 0.90/1.10 cell derate on it, so all
  slow and fast figures that include a store access are estimates. The
  partition's SDC views carry the derate. The top's do not, because the
  macros lie inside the partition. A flat run of the whole hierarchy must
  set it again, as our flat check does.
* In shift mode ``scan_en`` is held at 1 by case analysis, and the SE pins
  of the ``ICGx1_ASAP7_75t_R`` clock gates are left at X
  (``set_logic_dc``, by a query that also finds the gates inside the
  partitions in a flat session). With SE at 1, OpenSTA would pass no rising
  edge through the gates and leave the registers behind them untimed (run
  record Clock gates in the shift-mode views). The functional SDC is not
  affected.

``make check-views-1_4`` reads the views back in OpenSTA from
``build/release_1_4/views`` alone, each level on its own and the hierarchy
flat, and compares the worst setup (slow corner) and hold (fast corner) with
sign-off and with the flat check. It is one of the release's own checks. In
run release_1_4 every figure agreed within 2 ps, and the largest difference
was 1.4 ps (partition ``shift`` setup). The reference of a level is its
sign-off, and that of the flat hierarchy is the OpenSTA flat session of the
flat check.

.. list-table:: View read-back, run release_1_4 (slack in ps)
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Reference
     - Read back
     - Difference
   * - ``sqrd_engine``
     - ``func``
     - setup
     - +27.0
     - +27.0
     - 0.0
   * - ``sqrd_engine``
     - ``func``
     - hold
     - +2.9
     - +2.9
     - 0.0
   * - ``sqrd_engine``
     - ``shift``
     - setup
     - +7,754.4
     - +7,753.0
     - -1.4
   * - ``sqrd_engine``
     - ``shift``
     - hold
     - +2.9
     - +2.9
     - 0.0
   * - ``sqrd_top``
     - ``func``
     - setup
     - +56.6
     - +57.1
     - +0.5
   * - ``sqrd_top``
     - ``func``
     - hold
     - +8.5
     - +8.0
     - -0.5
   * - ``sqrd_top``
     - ``shift``
     - setup
     - +365.2
     - +365.2
     - 0.0
   * - ``sqrd_top``
     - ``shift``
     - hold
     - +8.5
     - +8.0
     - -0.5
   * - flat
     - ``func``
     - setup
     - +27.0
     - +27.0
     - 0.0
   * - flat
     - ``func``
     - hold
     - +2.8
     - +2.8
     - 0.0
   * - flat
     - ``shift``
     - setup
     - +365.2
     - +365.2
     - 0.0
   * - flat
     - ``shift``
     - hold
     - +2.8
     - +2.8
     - 0.0

Setup is read at the slow corner and hold at the fast corner.

Limits of the sign-off
----------------------

Both levels of release 1.4 passed every check of sign-off with the release
bars in run release_1_4 (run record Release 1.4: top scan chains). The
top's ``levels`` check read the partition's report of the same run.

The limits below held for every release:

* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. At the top the partitions were traced
  to their pins and not checked inside, and the SRAMs have no layout of
  their own (LEF pins only).
* DRC ran on sampled windows of the die, 37 of 182 for the partition and
  343 of 1,711 for the top (run release_1_4). Markers in the rules that
  stock blocks also break (18,801 in the partition, 494,538 at the top) are
  not judged.
* The kit has no antenna rules, so antennas were not checked.
* The SRAM has a typical-only timing view, derated by 10% at every corner.
  Store timing, SRAM power, the block's power and the IR drop are estimates.
* Sign-off times the top through the partition's timing view. Flat timing
  of the hierarchy is the project's own check.
* Power comes from a simulation without cell delays, so glitch power is left
  out.
* Equivalence was checked with ``scan_en`` at 0 and the scan outputs left
  out. The scan path is covered by the shift simulation only.
* Sign-off's RTL check of the partition proved the next states of 5,389 of
  its 6,574 registers and left the rest (products, squares and norm sums)
  to 64 random runs of 20,000 cycles, which found no difference (run
  release_1_4). Our register-by-register proof of the same netlists
  decided all 6,574 (``make check-equiv-registers-final-1_3``).

Refreshing the figures
----------------------

``make handoff-figures-1_4`` (``make handoff-figures-1_3``, ``make
handoff-figures-1_2`` and ``make handoff-figures`` for the earlier releases)
prints every figure of this note that comes from the layout or from timing:
the outline, the pins by edge, the M7 bands, the bumps and feed points, the
power, current and drop of each level from the sign-off reports, the scan
chains and the shift time, and, in one timing session for each of SS and FF,
the insertion delays by group. It reads the top's final DEF,
``floorplan.json`` and ``power_sources.toml``, the final netlists and
parasitics of both levels (since 1.2 those of the sign-off runs), and the two
sign-off reports. It fails when any of them is missing, cut short or cannot
be read, or when a level's parasitics leave more than 1% of its nets without
annotation.
