First flat timing of the whole hierarchy
========================================

Sign-off times each level alone, and the top only against the partition's
Liberty view. We time the whole hierarchy flat with ``make check-flat``, which
runs ``scripts/flat_timing.tcl`` in four sessions side by side (func and
shift, setup at SS and hold at FF), one thread each.

Each session reads the platform's LEFs and one corner's Liberty for RVT, LVT
and SLVT together with ``fakeram_256x64``. It then reads the final netlists of
both levels and links ``sqrd_top`` with its hierarchy kept, so every
``u_engineN`` is the partition's own netlist and not its abstract. The top's
SPEF is read once and the partition's SPEF once per instance
(``read_spef -path u_engineN``). The mode's top SDC follows, with
``::clock_tree_built`` set and the clocks propagated. The store macros have a
typical view only, so they get the same 0.90/1.10 cell derate as in the
partition's own constraints.

Both final SPEFs are written by the flow, so no extraction of our own was
needed. The partition was rerouted twice after its RTL fix while we worked,
and we reran on each new final. The top's final (``build/sqrd_top/6_final.v``
and ``6_final.spef``) stayed the one routed against the partition's abstract
from before the fix. A session takes about 30 s and 1.9 GB, and all four
take 45 s.

Results
-------

On the second reroute of the partition, the latest, every register path
meets, and hold fails at 28 ports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Worst slack (ns)
     - TNS (ns)
     - Failing endpoints
   * - func
     - SS
     - setup
     - +0.0219
     - 0
     - 0
   * - func
     - FF
     - hold
     - -0.0042
     - -0.0399
     - 28 (ports)
   * - shift
     - SS
     - setup
     - +0.3436
     - 0
     - 0
   * - shift
     - FF
     - hold
     - -0.0042
     - -0.0399
     - 28 (ports)

The session prints where the failing endpoints lie::

    flat: failing endpoints at ports 28 (worst -4.23 ps), in partitions 0 (worst 0.00 ps), at the top 0 (worst 0.00 ps)
    det_data[127] (output)                340.20  335.97   -4.23 (VIOLATED)

These are port checks and not register paths. The SDC takes its port
reference from the register whose clock arrival lies nearest the mean over
the whole design, and flat that mean includes the partitions' registers. It
chose ``u_engine4/u_regfile.g_last[0].stored[0][23]`` at 341.6 ps, while
``det_data[127]`` is launched by ``u_gather.g_column[3].u_stage.u_main.q[127]``
at 273.2 ps. Sign-off times the top's ports against the top's own registers,
which is why the top alone holds the same ports. The port checks of a flat
run therefore move with the choice of reference, and they moved from run to
run (see the history below). A flat port check should take its reference from
the top's registers alone, as sign-off does. That needs a change to the
constraints or to how the check is judged, and it was still open here (it was
closed later, runs/partition_views.rst). Until then
the check fails on these ports, and the failing count is split by place so
that a port case can be told from a real path.

Of 351,051 nets, 419 drivers have no parasitics (99.88% annotated): 224 tie
cells in the partitions, 192 read-data pins of the upper store macros whose
bits have no load (12 a macro), and 3 drivers at the top. The check fails
under 95%.

Worst paths
-----------

The worst setup path lies inside the partitions, the same in each copy to
within 0.01 ps::

    u_engine3/g_lane[1].u_lane.high_s2[1][23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1445.61 1423.68   21.93 (MET)

It starts at ``g_lane[1].u_lane.y_s1[1][10]``, whose clock arrives 80 ps
after the capturing register's, of which the common path's pessimism gives
back 71 ps. The partition's own final report gives +0.060 ns as its worst
setup, so flat timing leaves the partition about 38 ps less. The worst hold
path on a register is at the top, in the estimate FIFO
(``u_est_fifo.g_entry[4].u_entry.q[182]``, +4.36 ps), the same path with the
same slack as the top alone. Shift gives the same worst hold as func on the
same D pin, since holding ``scan_en`` at 1 leaves the hold checks on D of the
scan flops in place.

Across the partition edge, the worst setup paths are ``scan_en`` into the scan
enables of ``u_engine0`` (98.34 ps, under the 909 ps maximum delay of the
func SDC) and the scan hop from ``u_engine3`` into ``u_engine4``
(``u_rsqrt.step_low_s4[10]`` SI, 142.62 ps). The worst hold path into a
partition ends on ``u_engine7/u_egress.out_valid`` (37.12 ps).

Against the partition's views
-----------------------------

The current partition has no views yet, so we compared on the first reroute,
whose views were written right after it. We timed the top alone with those
slow and fast views and compared single pins. For an output pin both runs end
on the same top register. For an input pin the top alone ends on the view's
setup or hold arc and the flat run on the register inside, so those rows
compare different checks.

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup flat (ps)
     - Setup with view (ps)
     - Hold flat (ps)
     - Hold with view (ps)
   * - ``u_engine6/out_valid``
     - 151.22
     - 321.28
     - 150.57
     - 75.44
   * - ``u_engine3/in_ready``
     - 282.15
     - 379.25
     - 106.97
     - 60.69
   * - ``u_engine0/out_data[0]``
     - 366.23
     - 502.12
     - 121.69
     - 62.81
   * - ``u_engine7/out_ready``
     - 158.33
     - 127.39
     - 116.83
     - 141.97
   * - ``u_engine0/in_valid``
     - 490.71
     - 480.91
     - 65.46
     - 96.69
   * - ``u_engine0/in_data[0]``
     - 438.23
     - 364.53
     - 103.52
     - 150.42
   * - ``u_engine0/scan_en``
     - 112.34
     - 282.56
     -
     -

The partition's outputs leave 100 to 170 ps later in the flat run than the
slow view says, and its inputs keep 25 to 47 ps less hold margin. Both point
to views that carry less clock insertion than the partition gets under the
top's tree. Flat, the clock takes about 250 ps from ``u_engine6/core_clk`` to
the ``out_valid`` register at SS, and the register and output buffers another
252 ps. The view's ``core_clk`` to ``out_valid`` arc is about 340 ps, which
leaves room for only about 90 ps of insertion. Every path still meets, but
the top's own slack overstates its setup margin on partition outputs by up to
170 ps. The views and the top's tree balance should be checked against the
flat figures before the top is closed on them.

Against the top's own timing as a whole:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ns)
     - Worst hold (ns)
   * - top alone, flow report (views from before the fix)
     - +0.076
     - +0.005
   * - top alone, views of the first reroute
     - +0.074
     - +0.004
   * - flat, second reroute
     - +0.022 (inside the partitions)
     - -0.004 (ports), +0.004 on registers (same path as the top alone)

History
-------

.. list-table::
   :header-rows: 1

   * - Partition final
     - Setup func SS (ns)
     - Setup shift SS (ns)
     - Hold FF, both modes (ns)
     - Failing
     - Port reference
   * - before the fix
     - +0.0244
     - +0.3436
     - -0.0057
     - 45 ports (``det_data``)
     - ``u_engine5/mantissa[1][13]``, 343 ps
   * - first reroute
     - +0.0208
     - +0.3436
     - +0.0044
     - 0
     - about 330 ps
   * - second reroute
     - +0.0219
     - +0.3436
     - -0.0042
     - 28 ports (``det_data``)
     - ``u_engine4/u_regfile.g_last[0].stored[0][23]``, 342 ps

Checked on bad inputs
---------------------

These runs were made on the first reroute, on which the four sessions pass.

* The top's SPEF named as a missing file: every session stops with
  ``flat: cannot read build/sqrd_top/6_final_missing.spef`` and the target fails.
* Copies of the SDCs with ``core_clk`` cut to 700 ps: func at SS fails with
  ``flat func ss setup -0.1882 -3041.1833 33527``, the other three pass, and
  the target fails.
* The partition's SPEF cut to its first 100 nets: coverage falls to 7.47% and
  every session fails. A SPEF of the header alone fails at parsing.
* A partition netlist without ``sqrd_engine``: linking stops on the missing
  master and every session fails.

Not covered
-----------

* Setup at FF, hold at SS and the typical corner were not run.
* The store macros have a typical view only, so store paths are estimates.
* Coupling is read as grounded capacitance, and crosstalk is not analysed.
* The top's final layout predates the partition's reroutes. Its SPEF still
  matches the partition's pins by name, but the check must be rerun once the
  top is routed against the new abstract.
* The target has no layout prerequisites and reads the final files that exist.
  ``make signoff`` builds them first.

Second run, on the signed-off partition and the reworked top grid
-----------------------------------------------------------------

``make check-flat`` on the partition of run engine2 and the top of commit
050a4df passed in all four sessions:

::

  flat func ss setup 0.0002 0.0000 0
  flat func ff hold 0.0014 0.0000 0
  flat shift ss setup 0.3411 0.0000 0
  flat shift ff hold 0.0014 0.0000 0

The port hold misses of the first run are gone, since the top now repairs
hold with a 15 ps margin. The worst setup path ends at the enable of the
clock gate in the east gather stage (``u_gather.g_column[3].u_stage.u_skid``)
with 0.2 ps to spare. It starts at a partition's output register, whose
arrival the flat run reads later than the partition's timing view does, so
the top's own run (+61 ps) overstates this margin. It is met, but it is the
path to watch if either level changes.
