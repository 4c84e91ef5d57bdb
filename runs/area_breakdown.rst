Partition area, release 1.0 against 1.2
=======================================

Release 1.2's partition fills 56.61% of the 1.0 outline against the
specification's 53%. Release 1.0 filled 52.1%. We split the routed cell area
of the three releases by unit and by cell class to see where the 731.5 um2
went and what could give it back.

What was run
------------

scripts/area_breakdown.py reads each release's synthesized and routed
netlists, prices cells with ``read_areas`` of scripts/count_cells.py, and
prices taps and macros with their LEF size. One command gives every figure
below (run area_breakdown_1, about 45 s):

.. code-block:: text

   python3 scripts/area_breakdown.py --platform build/platform/asap7 --core-area 16185.9 \
     --release 1.0 build/synth_engine/sqrd_engine.v build/sqrd_engine/6_final.v \
     --release 1.1 build/eco/synth_engine/sqrd_engine.v build/eco/sqrd_engine/6_final.v \
     --release 1.2 build/eco/synth_engine/sqrd_engine.v build/release_1_2/sqrd_engine/6_final.v

The 1.2 layout is an incremental ECO on the routed 1.1 partition, so its
cells carry the names of the 1.1 synthesis. The 1.2 row therefore takes
build/eco/synth_engine/sqrd_engine.v as its synthesized netlist. The new
register ``u_ingress.half_held`` and the ``eco*`` patch cells are found as
added cells. The fresh 1.2 synthesis (build/release_1_2/synth_engine) was
never placed. The script refuses it because its cell names point at other
gates:

.. code-block:: text

   area_breakdown: 1.2: 25423 of 36236 cells of build/release_1_2/sqrd_engine/6_final.v
   have another function under the same name in build/release_1_2/synth_engine/sqrd_engine.v
   (for example _39534_ INVx1_ASAP7_75t_R -> AO33x2_ASAP7_75t_L, ...), so the layout
   was not built from this netlist                                            (exit 1)

The totals agree with scripts/count_cells.py (5,568.7, 6,295.8 and
6,300.2 um2). With 52.9 um2 of taps and 2,809.0 um2 of macros (LEF) in the
16,185.9 um2 core, the utilization is 52.09%, 56.58% and 56.61%.

How cells are attributed
------------------------

Registers, clock gates and macros carry their unit in their names. The
synthesized gates are all unnamed, so a gate takes the mean share of its
first non-buffer loads, and so on back from the registers. A gate that feeds
two units is split between them. The routed netlist takes these shares by
instance name. A cell that layout added takes the shares of what it drives,
through buffer chains. Cells that end only at output ports form the row
"(ports only)". The lanes are shown one row each (``--lanes-together`` gives
one row). Flop counts follow each row.

By unit
-------

Routed cell area in um2 (run area_breakdown_1):

=========================  =======  =======  =======  =======  ===================
Unit                       1.0      1.1      1.2      1.2-1.0  flops 1.0 / 1.2
=========================  =======  =======  =======  =======  ===================
u_select                     330.2    661.8    661.8   +331.5  369 / 502
u_regfile                    638.5    865.1    865.1   +226.6  1,008 / 1,344
u_egress                   1,265.3  1,446.0  1,446.0   +180.7  1,539 / 1,805
u_column_norm                  0.0     64.8     64.8    +64.8  0 / 92
u_store (macro glue)         153.6    183.7    183.7    +30.1  0 / 0
engine (top registers)        27.0     32.9     32.9     +5.9  50 / 70
u_ingress                    677.3    677.2    681.7     +4.4  804 / 805
u_rsqrt                      143.0    145.8    145.8     +2.8  190 / 195
u_scheduler                   35.4     36.9     37.0     +1.5  60 / 64
(ports only)                  21.7     21.3     21.3     -0.4  0 / 0
g_lane[0].u_lane             705.5    702.4    702.4     -3.1  501 / 501
g_lane[1].u_lane             688.1    681.5    681.5     -6.6  466 / 466
u_norm_update                883.0    776.3    776.3   -106.7  771 / 730
total                      5,568.7  6,295.8  6,300.2   +731.5  5,758 / 6,574
=========================  =======  =======  =======  =======  ===================

Generate blocks that changed (same run): ``u_regfile.g_context[2]`` 287.9
(448 flops, new), ``u_regfile.g_last[0..1]`` -58.6 (112 flops, gone),
``u_egress.g_record[3]`` 165.5 (264 flops, new), records 0 to 2 -28.8,
``u_select.g_context[0..2]`` 161.0, 155.2 and 155.8 (104 flops each, new),
the rest of ``u_select`` -140.4.

By class
--------

Same run, um2. Flops are priced at their synthesized cell, and the scan
swap adds SDFH over DFFHQN. Resized cells give only the change of area.
Logic is the synthesized gates at their synthesized size.

================================  =======  =======  =======  =======  =================
Class                             1.0      1.1      1.2      1.2-1.0  cells 1.0 / 1.2
================================  =======  =======  =======  =======  =================
flops                             1,679.6  1,917.5  1,917.8   +238.2  5,758 / 6,574
scan swap (SDFH over DFFHQN)        419.8    479.2    479.2    +59.5  5,758 / 6,574
clock gates                           5.5      7.3      7.3     +1.8  21 / 28
tie cells                             2.7      2.6      2.6     -0.1  62 / 59
logic u_select                      180.2    434.6    434.6   +254.3
logic u_egress                      594.2    670.9    670.9    +76.7
logic u_regfile                     190.0    250.8    250.8    +60.8
logic u_column_norm                   0.0     25.4     25.4    +25.4
logic u_store                       114.3    135.2    135.2    +21.0
logic u_norm_update                 561.9    475.5    475.5    -86.4
logic u_ingress                     302.3    295.2    295.2     -7.0
logic, lanes 0 and 1                986.9    976.8    976.8    -10.1
logic, other units and ports         92.7     90.6     90.2     -2.5
remapped gates (``remap*``)          32.6     51.8     51.8    +19.1  286 / 471
ECO patch (``eco*``)                  0.0      0.0      4.5     +4.5  0 / 54
resized cells (delta)                16.4     -6.2     -6.2    -22.6  8,505 / 10,445
repair buffers (``rebuffer*``...)   140.4    159.6    159.5    +19.1  1,721 / 2,100
port buffers                         31.5     33.8     33.8     +2.3  422 / 421
scan enable and scan out buffers     16.6     22.1     22.1     +5.4  129 / 166
hold buffers                        137.4    199.1    199.1    +61.7  1,731 / 2,513
clock tree                           63.6     74.0     74.0    +10.3  471 / 510
total routed cell area            5,568.7  6,295.8  6,300.2   +731.5  24,864 / 29,915
taps (LEF, not in the total)         52.9     52.9     52.9      0.0  1,814
================================  =======  =======  =======  =======  =================

Hold buffers by the first non-buffer pin that they reach (same run):

.. code-block:: text

   1.0: 1731 buffers: SDFHx1.SI 999, SDFHx1.D 393, fakeram_256x64.wd_in 107, fakeram_256x64.addr_in 39
   1.2: 2513 buffers: SDFHx1.SI 1741, SDFHx1.D 407, fakeram_256x64.wd_in 114, fakeram_256x64.addr_in 39
   1.2: ending at SI only, launching flop on the: other clock net 1733, from a port or a gate 12, same clock net 3

Enabled registers and their hold multiplexers, that is the gate at D that
takes the register's own output back (same run):

.. code-block:: text

                                 1.0      1.2
   enabled flops ($_DFFE)      2,876    3,385
   hold muxes                  2,624    2,874   329.9 -> 350.3 um2
   of them AO32x1 as AO22      1,934    2,351   225.6 -> 274.2 um2 (0.117 each)

Contributors to the growth
--------------------------

By function, largest first (unit rows, which add up to +731.5 um2):

#. Per-context norms in the selector: ``u_select`` +331.5 um2. The three
   ``g_context`` blocks hold 312 flops in 472.0 um2, and the selector's
   logic grew by 254.3 um2.
#. The third tone context: ``u_regfile.g_context[2]`` +287.9 um2, 448
   clock-gated flops and its read path. The register file nets +226.6 after
   the two ``g_last`` blocks (-58.6) went.
#. Egress record 3: ``u_egress.g_record[3]`` +165.5 um2 (264 enabled flops);
   the egress nets +180.7.
#. The new column norm unit: +64.8 um2 (92 flops).
#. Store glue: +30.1 um2.
#. The norm updater gave back 106.7 um2 (41 flops fewer, logic -86.4). The
   rest of the units moved by less than 10 um2 each.

By how it was built (class rows, which add up to the same +731.5 um2):
synthesized logic +332.1, flops +238.2 (816 more at 0.292 each), hold
buffers +61.7 (782 more), scan swap +59.5 (0.0729 per added flop), remapped
gates +19.1, rebuffers and other repair buffers +19.1, clock tree +10.3,
scan enable buffers +5.4, ECO patch +4.5, port buffers +2.3, clock gates
+1.8, resizing -22.6. The hold multiplexers are part of the logic. They
grew by only 20.3 um2 (250 more), because the third context is clock-gated.
At 350.3 um2, though, they are the largest block of area that the design's
style, not its function, puts there.

What the numbers suggest
------------------------

* Hold multiplexers: the 2,874 enabled registers outside the register file
  recirculate through a gate at D. Clock gates per enable group, as the
  register file already has, would remove up to 350.3 um2. If the groups
  average 32 bits, about 90 ICGx1 (0.262 um2 each, about 24 um2) replace
  them, a net gain of about 326 um2 or 2.0% of the core. This is an
  estimate, since the script does not count the enable groups.
* Scan chain order: 1,733 of the hold buffers that end at an SI pin join
  two flops on different clock leaf nets, and 3 join flops on the same net.
  The chains are stitched before the clock tree exists. Restitching them
  in leaf order after clock tree synthesis removes the cause of most of
  these 1,748 buffers, worth up to 127 um2 (0.8%) at BUFx2 size.
* The third context, record 3 and the per-context norms together cost about
  925 um2 gross. Anything that shrinks them changes the architecture and
  goes through design review first.
* The scan swap (479.2 um2) and the rebuffers (+19.1) only follow the flop
  count and timing repair. They are not a separate fix.

The two first items together are estimated to give back about 450 um2. That
would bring 1.2 to about 53.9%, which is still above 53%.

Checks of the script
--------------------

The script was seen to fail (exit 1) on bad inputs:

* a copy of the 1.0 routed netlist with one master renamed to
  ``INVx1_ASAP7_75t_Q``: ``master INVx1_ASAP7_75t_Q of _35783_ is in no
  LEF``. A master with a LEF but without a Liberty area would stop it with
  ``no Liberty area for``. That path was not exercised, because every
  master of these LEFs has an area.
* a copy with one pin written ``A(`` instead of ``.A(``: ``pin list of
  hold4829 not understood near A ( net3348 ) , .``.
* a missing routed netlist: ``no such file``.
* the 1.2 layout against the fresh 1.2 synthesis, shown above.

The script also stops if the classes or the units do not add up to the
priced total.

What is not measured
--------------------

* Wires, fill and decaps. Macros are counted by their LEF size (2,809.0 um2),
  as the floorplan does. Their Liberty area is 2,751.9 um2.
* Logic follows the registers that it feeds. The synthesized netlist has no
  hierarchy for gates, so logic between two units counts with the unit that
  receives it.
* Remapped gates are not matched to the 753 synthesized gates (71.5 um2)
  that layout took out in 1.2 (512 and 44.3 um2 in 1.0).
* Hold multiplexers are found only where the gate at D sees the register's
  output directly or through one inverter. That covers 2,874 of 3,385
  enabled registers in 1.2. For 1.2 they are counted on the 1.1 netlist,
  so the ECO register's own gate is in the ECO patch row.
* Why a buffer was added (slack, slew, fanout) and whether it is still
  needed is not checked. The gains above are estimates, not layouts.
