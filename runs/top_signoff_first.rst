First sign-off of the top
=========================

The first whole sign-off run of ``sqrd_top`` failed three checks in the
layout: port buffers, hold at the estimate ports and the static drop. We
fixed all three in one pass of ``make top-final`` and checked them with
sign-off's ir, electrical and slack checks on the new layout. The partition's
views and GDS were the signed-off ones, and the top's netlist did not change.

Port buffers
------------

::

  fail port_buffers: 8 ports meet logic with no buffer or pad between: core_rst_n, det_ready, est_rst_n, est_valid, scan_out[0] and 3 more

The top's placement never ran ``buffer_ports``, which the partition's flow
runs ahead of repair. The raw resets went straight to their synchronizer
flops, ``est_valid`` and ``det_ready`` to their logic, and ``scan_out[0]`` to
``scan_out[3]`` straight to the pins of ``u_engine7``. The other ports
happened to meet a repair buffer. The placement now runs ``buffer_ports``
after the scan chains are stitched and before repair, so every port gets a
buffer of its own (398 buffers).

Hold at the estimate ports
--------------------------

::

  fail hold/func/FF: -0.001265 ns (at least 0), est_data[171] to u_est_fifo.g_entry[6].u_entry.q[171]$_DFF_P_/D

The flow repaired hold to 5 ps, and sign-off read the same path 6 ps worse
with its own extraction. We raised ``HOLD_SLACK_MARGIN`` to 15 ps. The port
buffers add delay on these paths as well. The worst hold path is still an
estimate port into a FIFO entry, now 11 ps clear at FF.

Static drop
-----------

::

  fail drop/VDD: 2.6974 % (at most 2), 18.9 mV at u_engine5 (229.98, 221.94)
  fail drop/VSS: 2.6614 % (at most 2), 18.6 mV at u_engine2 (359.388, 66.961)

Both worst points lie on a partition's centre line. The per-segment currents
show that sign-off draws each partition's whole current from its M5 supply
pins at that line. Every M5 pin of ``u_engine5`` carried about 0.9 mA over
the 3.36 um from the nearest M6 strap (y = 218.58 um) to it, and the pins are
0.12 um wide, about 3.8 ohm/um at the kit's sheet resistance. The two M6
straps next to the centre line carried 27 and 21 mA of the partition's
62 mA, and the V6 arrays under the bumps up to 3.5 mA each.

The router's own analysis, as ``make top-ir`` ran it, spread a partition's
current over the whole length of its pins and left M8 and M9 nearly ideal,
so it read 0.6% on the same grid. We rebuilt the estimate to match sign-off's
model: every layer at the kit's sheet resistance (M9 at 0.4 ohm/sq), and each
partition drawing its power from a 0.2 um piece of each supply pin at its
centre line, with the full pins kept as plain M5. On the first layout it read
20.1 mV, against sign-off's 18.9 mV. Lowering one layer's resistance tenfold
at a time showed where the drop was taken:

.. list-table::
   :header-rows: 1

   * - Layer at a tenth of its resistance
     - First grid (mV)
     - M6 on the centre lines (mV)
     - and two M7 pairs (mV)
   * - none
     - 20.1
     - 15.1
     - 10.6
   * - M5
     - 5.7
     - 5.6
     - 4.4
   * - M6
     - 16.2
     - 9.9
     - 7.4
   * - M7
     - 18.4
     - 12.5
     - 8.2
   * - M8
     - 18.9
     - 13.8
     - 9.3
   * - M9
     - 18.6
     - 13.5
     - 8.9
   * - V6
     - 19.6
     - 14.5
     - 10.2

Four changes to the grid followed, each judged on the floorplan:

- The M6 pitch is derived so that a VDD and VSS pair straddles the centre
  line of both rows, 18 pitches of 8.61 um between the two lines, in place of
  8.64 um from a fixed offset (20.1 to 15.1 mV).
- M7 holds two straps of each net in every band period (VDD at 1.024 and
  5.12 um, VSS at 3.072 and 7.168 um into the period), so that the M6 straps
  are fed every 6.144 um (15.1 to 10.6 mV). The bands, the strap width and the
  via cut pitches are unchanged.
- The M6 straps are 0.416 um wide instead of 0.288 um (10.6 to 9.7 mV).
- Each bump feeds its M9 straps at five points under the pad (centre, 3 and
  6 um above and below) instead of three (9.7 to 9.3 mV). Points within half
  a mesh pitch of the core edge are left out, because pdngen ends the M9
  straps at their last via to M8 and sign-off found 24 points of each net
  beyond a strap end. ``check_top_floorplan.py`` had passed them, since it
  extended every strap by half its width at the ends. It now counts a strap
  from end point to end point, and it failed on those points before the
  generator was fixed.

``check_top_floorplan.py`` passed at every stage. The floorplan key of the
flow did not sum the generated ``floorplan.tcl``, so a change of strap width
alone did not rerun the floorplan. It does now, and ``make top-ir`` also
reruns when the bump array changes.

::

  PASS  ir           2 of 2 items passed, 427 s
        note: static, with ideal supplies: VDD at the 1392 points of power.sources; VSS at the 1392 points of power.sources

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - port_buffers
     - 8 ports unbuffered
     - pass
   * - worst hold, func FF (ns)
     - -0.0013 (``est_data[171]``)
     - +0.0114 (``est_data[2]``)
   * - worst hold, func TT (ns)
     - -0.0008
     - +0.0192
   * - static drop, VDD
     - 2.70% (18.9 mV)
     - 1.17% (8.16 mV at ``u_engine1``)
   * - static drop, VSS
     - 2.66% (18.6 mV)
     - 1.17% (8.20 mV at ``u_engine5``)
   * - ``make top-ir``, VDD and VSS
     - 0.61%, 0.62% (old model)
     - 1.33%, 1.34%
   * - worst setup at sign-off (ns)
     - +0.075
     - +0.068

At the end of the flow setup is +61 ps and hold +13 ps, and the router
reports no violations. The new estimate reads 1.33% and 1.34%, a little above
sign-off, as on the first grid.

Unchecked
---------

- DRC and the other checks of a whole run were not repeated on the new
  layout. The first run's DRC passed (343 of 1,711 windows). The new M7
  straps and their V6 and V7 arrays are of the same kind as before.
- The M6 pitch of 8.61 um is not a whole number of M6 tracks, so most M6
  straps now lie off the track grid by up to half a track. The router
  reported no violations, but sign-off's routing check has not seen this
  layout.
- A sign-off run with ``--only`` and no finished partition run took the
  partitions at 0 mW and passed the drop at 0.17%. The figures above come
  from a run made after the partition's own run had finished.
