Hand-off views read back
========================

The hand-off views of the partition ``sqrd_engine`` and of the top
``sqrd_top`` are written by ``make views`` into ``build/views`` from the
final databases of both levels (``flow/views.mk``, ``flow/views/*.tcl``).
``make check-views`` then reads them back in OpenSTA 3.1 from ``build/views``
alone, plus the kit's cell and macro Liberty. Each level is timed with its own
netlist, SPEF and SDC, the top through the partition's Liberty views as
sign-off times it, and the hierarchy is timed flat with the partition's netlist
and SPEF read once for each of the eight copies. The worst setup at the slow
corner and the worst hold at the fast corner of every level and mode are
compared with sign-off's slack items and with the flat check's summaries. A
difference over 2 ps fails, and so does a missing file, a report that cannot be
parsed, a sign-off report whose DEF, Liberty or LEF inputs have changed since
it ran, a flat summary older than the layouts, or a loaded net without
parasitics.

The layouts are the partition of 08:56 (DEF unchanged since the sign-off
record) with its corrected Liberty views, and the top rebuilt on those views
at 09:04. Sign-off figures come from ``build/signoff/sqrd_engine`` (PASS) and
``build/signoff/top3``, the top's run on that layout (overall FAIL on a check
outside timing; its slack items pass). There was no
``build/signoff/sqrd_top`` yet, so the run was given
``VIEWS_TOP_REPORT=build/signoff/top3/report.json``. The flat figures are
``build/flat`` of 09:06.

What we found on the way
------------------------

Every one of these was seen in the read-back before it was fixed.

* **The router's extraction is not sign-off's.** Extracted by the router from
  the final database, the partition carried 39.26 pF of wire against
  sign-off's 35.77 pF (the top 51.64 against 47.00 pF), and its worst setup
  read back 20.1 ps against sign-off's 25.5 ps. The SPEF views are now
  extracted by OpenROAD from the final DEF with the platform's rules.
* **Via resistance.** The technology LEF gives the vias none. Without it the
  partition's SPEF summed half sign-off's resistance, and setup read 27.4 ps.
  The extraction session now sources the platform's ``setRC.tcl`` first. The
  views' SPEF files of both levels are now identical to sign-off's
  ``parasitics/SS.spef`` except for the date line.
* **Driving cell named by library.** ``write_sdc`` writes
  ``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``, and
  OpenSTA at the fast corner stops on it (``Error 115 ... library ... not
  found``). The library name is dropped from the written file.
* **Budgets resolved in the router.** The router's timer clocks registers
  behind a clock gate held open by ``scan_en``. In shift mode it chose
  ``u_regfile.g_last[1].stored[0][26]`` as reference register, which in
  OpenSTA sees only the falling edge, so every scan port went unconstrained
  and the partition's shift setup read 9.118 ns against 7.733 ns. The SDC
  views are now resolved in OpenSTA (openroad on the final DEF and the view
  SPEF, both corners loaded).
* **Fabric bands in the top's LEF.** The 48 M7 bands kept for the modem's
  fabric are routing blockages in the top's database, and
  ``write_abstract_lef`` turned each into a full-height M7 obstruction. They
  are removed in the session that writes the LEF. Afterwards no M7
  obstruction overlaps any of the 48 bands.
* **Flat in openroad.** ``link_design -hier`` left 895 drivers partly
  annotated (206 ports of every copy), and the boundary stages on the
  ``scan_en`` path came out 4 to 6 ps fast (flat setup 20.6 ps against 10.3
  ps). OpenSTA keeps the hierarchy when it links and annotates every loaded
  net, so all read-back sessions run in ``sta``. Every session reports only
  unloaded drivers without parasitics (66 in the partition, 61 at the top,
  589 flat).

Results
-------

.. list-table:: Worst slack in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Sign-off
     - Flat check
     - Read back
     - Difference
   * - partition
     - func
     - setup
     - 25.5
     -
     - 25.5
     - 0.0
   * - partition
     - func
     - hold
     - 12.7
     -
     - 12.7
     - 0.0
   * - partition
     - shift
     - setup
     - 7732.5
     -
     - 7726.0
     - -6.5
   * - partition
     - shift
     - hold
     - 12.7
     -
     - 13.4
     - +0.7
   * - top
     - func
     - setup
     - 55.7
     -
     - 56.2
     - +0.5
   * - top
     - func
     - hold
     - 8.5
     -
     - 8.0
     - -0.5
   * - top
     - shift
     - setup
     - 364.6
     -
     - 364.6
     - 0.0
   * - top
     - shift
     - hold
     - 8.5
     -
     - 15.7
     - +7.2
   * - flat
     - func
     - setup
     -
     - 6.8
     - 10.3
     - +3.5
   * - flat
     - func
     - hold
     -
     - 8.8
     - 8.0
     - -0.8
   * - flat
     - shift
     - setup
     -
     - 345.8
     - 364.6
     - +18.8
   * - flat
     - shift
     - hold
     -
     - 8.8
     - 13.4
     - +4.6

Seven of the twelve figures agree within 2 ps, and ``make check-views``
fails on the other five:

.. code-block:: text

    compare: engine shift setup: read back 7.7260 ns against 7.7325 ns
    compare: top shift hold: read back 0.0157 ns against 0.0085 ns
    compare: flat func setup: read back 0.0103 ns against 0.0068 ns
    compare: flat shift setup: read back 0.3646 ns against 0.3458 ns
    compare: flat shift hold: read back 0.0134 ns against 0.0088 ns
    views read-back: 5 problems

The residues in functional mode at both levels (0.5 ps) come from the
reference register. Sign-off picks it for each corner alone, and the SDC
views pick one register for both corners.

Why the others differ
---------------------

**Clock gates in shift mode.** In shift mode ``scan_en`` is held at 1. The
``ICGx1_ASAP7_75t_R`` arcs that carry the rising edge are then disabled by
the constant in OpenSTA (``report_edges`` shows the unconditioned
``CLK -> GCLK`` arc "Disabled by constant" and the enabled conditional arc
falling only). A register behind a gate therefore sees only the falling edge.
Sign-off times those registers, and the router's timer does too. Two
figures follow from this:

* The partition's shift budgets count from ``g_lane[1].u_lane.sum_re_s3[5]``
  in the SDC view, because the gated registers are missing from OpenSTA's
  mean. Sign-off counts them from ``g_lane[0].u_lane.addend_s1[1]``, whose late
  arrival at SS is 6.45 ps later (255.78 against 249.33 ps). The worst shift
  setup is the ``scan_out[2]`` budget, which is 6.5 ps shorter for that reason.
* The top's worst shift hold in sign-off ends at
  ``u_est_fifo.g_entry[7].u_entry.q[81]``, a FIFO entry behind its write
  gate. In OpenSTA that register has only the falling ``est_clk`` edge, so the
  path is not timed and the read-back finds its worst hold elsewhere
  (+15.7 ps). The flat shift hold (+4.6 ps) is the same effect against the
  flat check, which runs in the router's timer.

This stands for any OpenSTA session that an integrator runs on the shift SDC.
It is noted in the integration notes, and sign-off's shift figures are the
ones that count. We found no OpenSTA variable that changes it
(``sta_cond_default_arcs_enabled`` does not), and standard SDC cannot
re-enable an arc.

**The flat check's parasitics.** ``check-flat`` times the flow's
``6_final.spef`` of both levels, which are the router's extraction. We ran
``scripts/flat_timing.tcl`` on the views' netlists and SPEF in
``build/views_work/flat_views``. Against that run the flat read-back gives
+0.2 ps (func setup), -1.1 ps (func hold), +0.4 ps (shift setup) and +4.3 ps
(shift hold, the clock gates again). The flat differences in the table are
therefore the extraction, plus the gates in shift hold. The shift setup path
(``core_rst_n`` into its port synchronizer, 364.6 ps) reads the same as
sign-off's top when it is timed on sign-off's extraction.

Commands
--------

With ``include flow/views.mk`` after ``-include tools/flat.mk`` in the
Makefile:

.. code-block:: text

    make views                    # 1 min 22 s at -j4 from an empty build/views
    make check-views VIEWS_TOP_REPORT=build/signoff/top3/report.json
                                  # 4 min 22 s at -j4, twelve sta sessions
    tclsh flow/views/compare.tcl build/views/readback build/signoff/sqrd_engine/report.json \
      build/signoff/top3/report.json build/views_work/flat_views 0.002

Each read-back session takes one thread (30 s for a level, 4 min flat). The
runs were made through a wrapper in ``build/views_work`` that holds the
layouts as they were (``make -o``), so that nothing upstream was rebuilt.

The check seen to fail
----------------------

* The partition's fast SPEF view cut to 20 MB: the four sessions that read it
  stop (``Error: 1670 ... sqrd_engine_fast.spef line 749024, syntax error``),
  and ``check-views`` is not made.
* The same file cut after its 20,000th net: ``readback: 20497 drivers
  unannotated, 20431 of them loaded`` and the session fails.
* ``flow/views/sdc_check.tcl`` on the committed SDC stops at
  ``invalid command name "source"``. On a view SDC with the router's header
  line naming the Liberty files, it stops at ``a comment names a file``. Its
  first run on a real view rejected ``list``, which OpenSTA's writer uses and
  which SDC allows, so ``list`` and ``expr`` were added to its commands.
* With the partition's sign-off folder emptied by a new run, and with the
  top's report of 08:17 (``build/so_lead/top2``), the comparison failed on
  ``no sign-off report`` and on four inputs that ``changed since sign-off
  read it``.

Not checked
-----------

* The GDS views are copies and were not compared with anything. The report
  digests of the GDS files are not used, because each merge writes a new date.
* Of the top's LEF only the fabric bands and the obstruction layers were
  looked at. Neither LEF was checked against its layout.
* The top's Liberty views are not timed against anything, and no typical
  figure was read back. The router warns that ``write_timing_model`` leaves
  out exceptions with ``-to``, which at this top are all between inner pins.
* The netlists with supply pins are written but not read.
* The flat summaries name no inputs, so only their age is checked.
* Every slow and fast figure that includes a store access rests on the typical
  ``fakeram_256x64`` view with a 10% derate, and is an estimate.
* ``check-views`` fails today on the five figures above. It is not among the
  sign-off checks.
