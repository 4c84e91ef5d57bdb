Flat timing in OpenSTA
======================

``make check-flat`` times the hierarchy flat and the top through the
partition's Liberty views. Until now its eight sessions ran in the router's
timer, while sign-off times in OpenROAD and the view read-back in the
standalone OpenSTA. In run release_1_3 this left ``check-views-1_3`` 3.1 ps
off on flat func setup (runs/release_1_3.rst). ``check-flat-1_3`` reported
+23.9 ps on ``u_engine2/g_lane[1].u_lane.y_s1[2][1]`` to ``low_s2[2][21]``,
and the read-back +27.0 ps on ``u_engine3/g_lane[0].u_lane.y_s1[0][1]`` to
``low_s2[0][22]``, which is also the partition sign-off's worst path.

Diagnosis
---------

We timed the lane path of ``check-flat-1_3`` on the partition alone, with
the same inputs in each timer: the netlist and SS SPEF of the release run's
partition sign-off, ``constraints/sqrd_engine.func.sdc`` and the platform's
NLDM libraries. Setup slack came out as follows.

.. list-table:: ``g_lane[1].u_lane.y_s1[2][1]`` to ``low_s2[2][21]``, SS
   :header-rows: 1

   * - Timer
     - Slack (ps)
     - ``_55684_`` A1 to Y (ps)
   * - router
     - 23.919
     - 44.957
   * - OpenROAD (sign-off)
     - 27.326
     - 41.681
   * - OpenSTA
     - 27.326
     - 41.681

Read arc by arc (``report_checks -fields {slew cap input_pins} -digits 3``),
the loads agree exactly and the slews within 0.07 ps, but for 0.52 ps at
``_55897_/Y``. Every delay of the data path agrees within 0.04 ps but one,
the rising arc from A1 to Y of ``_55684_`` (``AO221x1_ASAP7_75t_L``). The
clock arrivals at both registers differ by 0.15 ps at most. OpenSTA's
``report_dcalc`` of that arc reads::

    A1 ^ -> Y ^
    Pi model C2=0.012 Rpi=0.059 C1=1.701, Ceff=1.705
    ------- input_net_transition = 23.268
    Table value = 39.697
    Delay = 39.697

The router's calculator finds the same table value (39.698 ps) and then adds
3.118 ps, and 0.600 ps to the output slew, because the net of
``_55682_/Y`` drives both A1 and B1 of this gate. By default it times inputs
of one gate that carry one signal as switching together. OpenSTA has no such
term. With the 5% late derate the sum is (39.698 + 3.118) x 1.05 =
44.957 ps, so this arc accounts for 3.28 ps of the 3.41 ps between the
timers on this path.

We also found that sign-off runs OpenROAD (``openroad -threads 1`` on its
``final.odb``), not the standalone binary. Both read this path at
27.326 ps.

Fix
---

The flat reference now comes from the standalone OpenSTA, the timer of the
read-back and of sign-off. ``check-flat`` runs twelve sessions, one thread
each (``FLAT_JOBS`` at a time, ``tools/flat.mk``):

* ``flat_*``: the hierarchy flat in OpenSTA, in both modes at SS and FF.
  These figures are the flat reference that ``check-views`` reads, and they
  must meet.
* ``view_*`` and ``router_*``: the top through the partition's views, and
  the hierarchy flat, both in the router's timer. Their ports are compared
  with each other within 10 ps, as before.

The port comparison stays in the router's timer because the router wrote
the partition's views, so they carry its term for inputs that switch
together. Run flat_1_3_a below compared the views with OpenSTA's flat
timing and found differences of up to 49 ps, all of that kind. Release 1.4
keeps the 1.3 views byte for byte, so they are not written again in
another timer.

``scripts/flat_timing.tcl`` takes the timer from ``FLAT_TIMER``. For
OpenSTA it reads no LEF, links with a plain ``link_design`` (OpenSTA keeps
the hierarchy for ``read_spef -path``), takes the figures from
``worst_slack`` and ``total_negative_slack``, names partition nets without
escaped brackets and suppresses STA-1212 of the NLDM libraries. In shift
mode it leaves the SE pins of the clock gates free before the SDC is read,
as the shift views do (``flow/views/gates.tcl``), because OpenSTA passes no
rising edge through a gate whose SE pin is held at 1. For the router it
does what it did in release 1.3. Both leave hierarchical pins out of a
port's leaf pins. The read-back (``flow/views/readback.tcl``) was already
run in OpenSTA and is unchanged. Its sessions now run four at a time
(``READBACK_JOBS``).

Runs
----

All runs below read the release 1.3 layouts built in this working tree
(their final DEF, netlist and views equal those of run release_1_3,
``make check-partition-1_4``), with sign-off's parasitics from
``signoff run --only slack`` of ``sqrd_engine_1_3`` and ``sqrd_top_1_3``
(setup +0.027 ns and +0.0557 ns, hold +0.0029 ns and +0.0085 ns, as in
run release_1_3).

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - flat_1_3_a
     - ``make check-flat-1_3 FLAT_JOBS=4`` with all eight sessions in
       OpenSTA, 27 min, 7.4 GB a flat session
     - Failed on the port comparison: 232 differences over 10 ps. The views
       read up to 49 ps less slack than flat timing at the partitions'
       inputs and outputs in setup, up to 31 ps less in hold, and up to
       15.5 ps more in setup at ``out_data`` of ``u_engine2`` and
       ``u_engine6``, where the slack exceeds 380 ps. Flat func setup
       +27.0 ps, hold +2.8 ps; flat shift hold +6.5 ps.
   * - flat_1_3_b
     - twelve sessions, the port comparison in the router
     - The router's port comparison: 0 differences over 10 ps. The make
       step stopped on an extra comparison of OpenSTA's ports with the
       views, which was then taken out. ``check-views-1_3`` on this run:
       11 of 12 figures within 2 ps; flat shift hold read back at +2.8 ps
       against +6.5 ps.
   * - flat_1_3_c
     - ``make check-flat-1_3`` as committed, OpenSTA leaving the clock
       gates' SE pins free in shift, 17 min (1,021 s), at most 7.4 GB a
       session
     - PASS. OpenSTA flat: func setup +27.0 ps, hold +2.8 ps; shift setup
       +364.6 ps, hold +2.8 ps. The router flat: +23.9, +2.8, +364.2,
       +2.8 ps. Ports: 0 differences over 10 ps, worst 3.27 ps.
   * - check_views_1_3_d
     - ``make check-views-1_3`` on run flat_1_3_c
     - PASS: every figure within 2.0 ps. Flat func setup read back at
       +27.0 ps against +27.0 ps; the largest difference is 1.4 ps
       (partition shift setup).

The flat shift hold of flat_1_3_a and flat_1_3_b (+6.5 ps) left out the
registers behind the clock gates: OpenSTA passes no rising edge through a
gate whose SE pin is held at 1. The views' shift SDC leaves those pins
free (runs/views_shift_gates.rst), and the flat session now does the same;
the router times those registers unaided (+2.8 ps in every run).

The differences of flat_1_3_a come from the term that the router's timer
adds where one net drives two inputs of one gate. The router wrote the
partition's views with it, so they read later arrivals in setup and
earlier ones in hold than OpenSTA does flat. This is why the port
comparison stays in the router. It was not traced arc by arc for the
``out_data`` ports where the views read more slack, all of which have
380 ps or more.

What stays open
---------------

* The views keep the router's term. Through them, the top's sign-off in
  OpenSTA reads the partition's ports up to 49 ps more pessimistically than
  flat timing in OpenSTA, and up to 15.5 ps more optimistically on
  ``out_data`` ports with over 380 ps of slack (run flat_1_3_a).
* ``check-flat`` of releases 1.1 and 1.2 was not run again with these
  changes. Release 1.0's passed with them in run flat_1_0_a (``make
  check-flat`` in the working tree at commit 3cd1745, 20 min, on the
  router's netlists and SPEF that release 1.0 was signed off with): OpenSTA
  flat func setup +6.8 ps and hold +9.4 ps, shift +346.0 ps and +9.4 ps;
  the router flat +6.8, +8.8, +345.8 and +8.8 ps; ports 0 differences over
  10 ps.
