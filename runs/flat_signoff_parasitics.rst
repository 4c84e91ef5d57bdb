Flat timing on sign-off's extraction
====================================

``make check-flat`` times the hierarchy flat, the eight ``sqrd_engine``
copies linked as netlists under ``sqrd_top``, and times the top a second time
through the partition's Liberty views. It then compares the slack at every
partition port between the two. Until now it read the router's
``6_final.v`` and ``6_final.spef`` of each level. The router's extraction
carries about a tenth more wire capacitance than sign-off's, so the flat
figures did not compare with sign-off's.

With ``FLAT_PARASITICS = signoff`` the check reads each level as its own sign-off run wrote it: the
netlist in ``layout/final.v`` and the SPEF of the corner in
``parasitics/SS.spef`` or ``parasitics/FF.spef``. The sign-off folders are
``FLAT_ENGINE_SIGNOFF`` and ``FLAT_TOP_SIGNOFF`` (``build/signoff/sqrd_engine``
and ``build/signoff/sqrd_top``). Before any session starts,
``scripts/signoff_matches.py`` requires that each folder holds a finished run
whose recorded digest of the level's DEF equals the present file. A run in
progress, a run of another layout or a missing folder fails the check.

Sign-off runs used
------------------

* ``build/signoff/sqrd_engine`` is the partition's run of 09:41 to 09:53
  (SIGNOFF PASS). The digests that it recorded of ``6_final.def``,
  ``6_final.gds`` and the synthesized netlist equal the present files.
* There is no ``build/signoff/sqrd_top``. The top's last whole run on the
  present layout is ``build/signoff/top4`` (10:00 to 10:18, SIGNOFF PASS),
  which read the present ``build/sqrd_top/6_final.def`` and the present
  partition abstract. The runs ``top3`` and ``rec_top`` wrote the same
  ``final.v``, and SPEF files that differ only in the date line. The run
  below was therefore given ``FLAT_TOP_SIGNOFF=build/signoff/top4``, and
  ``make check-flat`` with the default folder stops at
  ``signoff: no finished run in build/signoff/sqrd_top``.

Sign-off extracts a single set of parasitics, and its ``SS.spef`` and
``FF.spef`` are the same file at both levels. Annotation stays above 99.7% in
every session (589 of 347,052 drivers without parasitics flat, against 531 on
the router's SPEF).

Runs
----

.. code-block:: text

    make check-flat                                       # before the change, 25 s
    make check-flat FLAT_TOP_SIGNOFF=build/signoff/top4   # after the change, 31 s

Each run was given a ``FLAT_DIR`` of its own, and their reports are kept in
``build/flat_router`` and ``build/flat_signoff``. Both ran on the release 1.0
layouts (partition DEF of 08:56, top DEF of 11:52 with the same content as the
one of 10:00), eight sessions side by side on one thread each.

.. list-table:: Worst slack in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Session
     - Mode
     - Check
     - Router's extraction
     - Sign-off's extraction
     - Sign-off (top4)
   * - flat
     - func
     - setup
     - 6.8
     - 10.1
     -
   * - flat
     - func
     - hold
     - 8.8
     - 9.1
     -
   * - flat
     - shift
     - setup
     - 345.8
     - 364.2
     -
   * - flat
     - shift
     - hold
     - 8.8
     - 9.1
     -
   * - top through views
     - func
     - setup
     - 53.4
     - 57.4
     - 55.7
   * - top through views
     - func
     - hold
     - 8.8
     - 9.1
     - 8.5
   * - top through views
     - shift
     - setup
     - 345.8
     - 364.2
     - 364.6
   * - top through views
     - shift
     - hold
     - 8.8
     - 9.1
     - 8.5

No endpoint fails in any session. The worst flat setup path is still the
static ``scan_en`` bound into the scan enables of ``u_engine2``, now at
+10.09 ps (``u_engine2/g_lane[0].u_lane.low_s2[0][8]$_DFF_P_/SE``, arrival
844.47 ps against 854.56 ps required). The shift setup path through
``core_rst_n`` now reads within 0.4 ps of sign-off's top.

The view comparison fails
-------------------------

With both sessions on the router's SPEF the views agreed with flat timing
within 2.65 ps at every port. On sign-off's SPEF, 16 ports differ by more
than the 10 ps tolerance, the worst ``out_data`` bit of each partition in
setup, in both modes:

.. code-block:: text

    func  setup out_data*  u_engine0   207 out_data[27]      388.71    378.31   -10.39 DIFFERS
    func  setup out_data*  u_engine1   207 out_data[27]      429.57    418.96   -10.61 DIFFERS
    func  setup out_data*  u_engine2   207 out_data[194]     479.04    468.52   -10.52 DIFFERS
    views: 16 differences over 10 ps or gaps
    flat timing failed: views

The partition's Liberty views are written by ``flow/engine/abstract.tcl``
from the router's extraction of the final database, so they carry the
router's wire load and the flat session now does not. To confirm this we
ran ``scripts/flat_timing.tcl`` by hand for the four flat sessions with the
partition on the router's ``6_final.v`` and ``6_final.spef`` and the top on
sign-off's files (``build/flat_mixed``). Against the same view sessions the
comparison then gives no difference over 10 ps (worst -2.36 ps at
``u_engine6/in_ready``), and flat setup reads +7.7 ps.

The differences are on output ports with 370 ps of slack or more, and the view
is the pessimistic side. The fix is to write the partition's views from
sign-off's extraction, which changes the views that the top was closed on.
Release 1.0 is frozen, so its ``check-flat`` keeps the router's netlists and
SPEF that it was signed off with (``FLAT_PARASITICS = router``, the default),
and passes as before. Only release 1.1 (``check-flat-eco``) reads sign-off's
extraction.

Release 1.1
-----------

``make check-flat-eco`` runs the same check with ``ECO_ENGINE_SIGNOFF`` and
``ECO_TOP_SIGNOFF`` (``build/signoff/sqrd_engine_eco`` and
``build/signoff/sqrd_top_eco``), the ECO's DEF files and the ECO partition's
views, and writes to ``build/eco/flat``.

The partition's ECO sign-off run of 17:46 to 18:03 (SIGNOFF PASS) read the
present ECO partition DEF of 17:43. There was no ``sqrd_top_eco`` run, so
``make check-flat-eco`` stopped at ``signoff: no finished run in
build/signoff/sqrd_top_eco``. We then extracted the ECO top alone with
``signoff run signoff/sqrd_top_eco.toml --only parasitics --out
build/signoff/h5_top_eco`` (63 s, on the present ECO top DEF, which has the
content of the release 1.0 top DEF) and ran
``make check-flat-eco ECO_TOP_SIGNOFF=build/signoff/h5_top_eco`` (43 s). It
passes.

.. list-table:: Release 1.1, worst slack in ps on sign-off's extraction
   :header-rows: 1

   * - Session
     - func setup (SS)
     - func hold (FF)
     - shift setup (SS)
     - shift hold (FF)
   * - flat
     - 21.2
     - 9.1
     - 364.2
     - 9.1
   * - top through views
     - 57.4
     - 9.1
     - 364.2
     - 9.1

The worst flat setup path now lies inside the partitions
(``u_rsqrt.step_low_s4[14]`` of every copy, +21.17 ps), as in the partition's
own sign-off (+21.2 ps). The views agree with flat timing within 9 ps, the
worst being ``u_engine5/sts_rsqrt_sat`` in setup (-8.99 ps). These views are
also written from the router's extraction, so the margin to the 10 ps
tolerance is small.

Not run
-------

* ``make check-flat`` on a ``build/signoff/sqrd_top`` folder, which does not
  exist. The figures above rest on ``top4``.
* ``make check-flat-eco`` on a whole sign-off run of the ECO top. Its figures
  rest on the extraction alone.
* ``make check-views`` was not run again. It reads ``build/flat``, which still
  holds the router-based run of 09:06.
* The partition's views were not written again on sign-off's extraction.
