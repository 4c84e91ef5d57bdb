Clock gates in the shift-mode views
===================================

Every clock gate of the design is an ``ICGx1_ASAP7_75t_R`` behind the
``sqrd_clock_gate`` wrapper, with its SE pin on ``scan_en``. The partition has
28 of them in release 1.2, 133 in release 1.3, and the top 27. The shift
SDC holds ``scan_en`` at 1, so in scan shift every gate is open and the
registers behind it see the clock.

``make check-views-1_2`` read the hand-off views of release 1.2 back in
OpenSTA and failed on three shift-mode figures, all of them more optimistic
than the reference: partition shift setup (+3.7 ps), top shift hold (+7.2 ps)
and flat shift hold (+4.7 ps). The worst hold of the top in sign-off ends at
the gated FIFO entry ``u_est_fifo.g_entry[7].u_entry.q[81]``, which the
read-back never reached.

Probe
-----

``make check-views-gate`` writes a shift SDC view of one gate and two
registers (``tests/views_gate``) as ``flow/views/sdc.tcl`` writes the
views, then reads the view back in ``sta`` with the slow SEQ library. The
gate and the register behind it sit in a submodule, as the partitions' gates
do in a flat session. The check fails unless ``u_branch/u_capture`` has a
setup and a hold path.

Before the fix the write step was a plain ``read_sdc`` and ``write_sdc``. Run
through the same target (``VIEWS_GATE_CASE`` naming a copy of the folder with
that step), the view holds ``set_case_analysis 1 [get_ports {scan_en}]``
alone, only the falling edge reaches the register and the check fails::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.50:15.35
      v -> v 14.65:15.34
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.40:15.08
    (core_clk v) r ---:--- f 5014.40:5015.08
    No paths found.
    views gate: FAIL, u_branch/u_capture behind its clock gate has no max or min path in the written shift SDC

After the fix the rising edge arrives through the gate and both checks are
timed::

    (core_clk ^) r 14.50:15.35 f ---:---
      14.50 10014.50 ^ u_branch/u_gate/GCLK (ICGx1_ASAP7_75t_R)
            9902.16   slack (MET)
            26.04   slack (MET)
    views gate: u_branch/u_capture behind its clock gate is timed for setup and hold in the written shift SDC

Cause
-----

The cell's Liberty has three CLK to GCLK arcs: a falling arc with the
condition ``ENA + !ENA*SE``, a falling arc with ``!ENA*!SE``, and an
unconditioned arc with both edges. OpenSTA treats an unconditioned arc
beside conditioned ones as their default and disables it whenever one of the
conditions is true. With SE at 1 the first condition is true, so the only arc
left passes the falling edge. The rising-edge registers behind the gate are
then neither timed nor counted by the signoff helper's mean arrival, which
picks the reference register of the port budgets. Sign-off does not see
this, because it times with copies of the SEQ libraries whose first falling
arc has no condition (``liberty/`` of each sign-off run).

Candidates
----------

Each was tried on the probe, with the same netlist and SDC.

.. list-table:: Probe, slow corner, slack in ps at ``u_branch/u_capture/D``
   :header-rows: 1

   * - Change
     - Setup
     - Hold
   * - none (``scan_en`` at 1 on the port)
     - not timed
     - not timed
   * - ``set_sense -type clock -positive`` on GCLK
     - not timed
     - not timed
   * - ``set_disable_timing`` on the gate's SE pin
     - not timed
     - not timed
   * - ``sta_cond_default_arcs_enabled 0``
     - not timed
     - not timed
   * - generated clock on GCLK, divided by 1
     - 9914.66
     - 49.39
   * - ``set_case_analysis 0`` on the gate's SE pin
     - 9902.16
     - 26.04
   * - no case analysis on the gate's SE pin
     - 9902.16
     - 26.04
   * - ``set_logic_dc`` on the gate's SE pin
     - 9902.16
     - 26.04
   * - sign-off's Liberty change
     - 9902.16
     - 26.04

The generated clock loses the gate's insertion delay and reads 23 ps too
optimistic in hold. Case analysis 0 on SE states a value that shift does not
have, and it also swaps the ENA check to its ``!SE`` arc. Leaving SE without
case analysis would need ``scan_en`` moved from the port to the SE pins of the scan flops
(6,574 in the partition, 5,639 at the top) and at the top to the
partitions' ``scan_en`` pins, from where it would reach the partitions' gates
again in a flat session.

Fix
---

In the modes that hold ``scan_en`` at 1 (``VIEWS_SCAN_MODES``, today only
``shift``), ``flow/views/sdc.tcl`` sets the SE pins of every clock gate to X
before it reads the mode's SDC, so the registers behind the gates also count
for the mean arrival. ``scan_en`` stays at 1 on the port and on every other
pin. The written view carries the query rather than the pins that
``write_sdc`` lists, so that a flat session also opens the gates inside the
eight partitions::

    set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 [get_ports {scan_en}]

The procs are in ``flow/views/gates.tcl``, which the probe uses as well. The
four SDC views pass ``sdc_check.tcl``. The session that writes a view warns
once for each gate that the propagated 1 differs from the X (``STA-1521``).
The functional views are written as before.

Release 1.2
-----------

``make -j4 views-1_2`` and ``make -j4 check-views-1_2`` ran in the working
tree on 2026-12-25 (UTC) on the sign-off runs ``sqrd_engine_1_2`` and
``sqrd_top_1_2``, before the fix (02:04 to 02:18) and after it (02:36 to 02:52, and again with the
final files from 03:12 to 03:26, with the same figures). The flat summaries of
``build/release_1_2/sqrd_top/flat`` are older than the top's DEF, so the
comparison refused them. We ran the four flat sessions of ``check-flat-1_2``
again into ``build/views_shift_gates/flat``, which gave the figures of the
old summaries. The runs after the fix were given ``R12_FLAT_DIR`` of that
folder, and the results before it were compared with it by ``compare.tcl``
alone.

.. list-table:: Read back against sign-off and the flat check, ps
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Reference
     - Before
     - After
   * - partition
     - func
     - setup / hold
     - 19.9 / 13.8
     - 19.9 / 13.8
     - 19.9 / 13.8
   * - partition
     - shift
     - setup / hold
     - 7754.2 / 13.8
     - 7757.9 (+3.7) / 13.8
     - 7755.8 (+1.6) / 13.8
   * - top
     - func
     - setup / hold
     - 55.7 / 8.5
     - 56.2 / 8.0
     - 56.2 / 8.0
   * - top
     - shift
     - setup / hold
     - 364.6 / 8.5
     - 364.6 / 15.7 (+7.2)
     - 364.6 / 8.0 (-0.5)
   * - flat
     - func
     - setup / hold
     - 10.8 / 9.1
     - 11.0 / 8.0
     - 11.0 / 8.0
   * - flat
     - shift
     - setup / hold
     - 364.2 / 9.1
     - 364.6 / 13.8 (+4.7)
     - 364.6 / 8.0 (-1.1)

After the fix the check passes with ``views read-back: every figure within
2.0 ps``. The top and flat shift hold now end at
``u_est_fifo.g_entry[7].u_entry.q[81]``, as sign-off's does. Partition shift
setup keeps the worst path from ``scan_in[1]`` into
``u_ingress.beat_columns[179]``, and its last 1.6 ps is the reference
register. One SDC view serves both corners, and its budgets resolve to
``u_ingress.half_held``, while sign-off resolves them at each corner
(``u_norm_update.inner_im[14]`` at SS, ``u_ingress.beat_columns[185]`` at
FF).

Sign-off's own inputs did not change. The sha256 of the partition's LEF and
three Liberty views in ``build/release_1_2/views/sqrd_engine``, of its
``inputs.sha256``, of the four files in ``constraints/`` and of every
``signoff/*.toml`` were the same before the first run and after the last.
``compare.tcl`` also found every DEF, Liberty and LEF that both sign-off
reports name unchanged.

The 1.2 views section of ``flow/views.mk`` is now the template
``release_views``, instantiated for 1.2 with the same targets. We also
instantiated it once more on the 1.2 builds and sign-off runs, with a views
folder of its own (``build/views_shift_gates/r13_views``) from which the
partition's LEF and Liberty views are copied, as release 1.3 may use it.
``views`` and ``check-views`` of that instance passed with the figures of
the table above.

Not checked
-----------

* The typical corner is written but not read back.
* The flat session's coverage of the partitions' gates rests on the probe's
  submodule and on the flat shift hold figure. The 251 gate pins of the flat
  netlist were not listed.
* Both sign-off reports of the working tree say FAIL overall, on checks
  outside timing. Their slack items are the references above.
* The 1.2 views were not rewritten in a clean checkout, and the change was
  not run through ``make signoff``.
