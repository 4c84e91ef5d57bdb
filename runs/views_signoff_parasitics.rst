Partition views on sign-off's parasitics
========================================

The top is timed through the Liberty views of ``sqrd_engine``, one a corner.
In releases 1.0 and 1.1 the partition's abstract stage wrote them from the router's
extraction of the final database, while flat timing of release 1.1 reads
sign-off's extraction, which carries about a tenth less wire capacitance. The
two sides of the view comparison therefore saw different wires, and
``make check-flat-eco`` missed by 0.1 ps: every ``in_ready`` read 10.1 ps
more pessimistic through the views than flat, against a tolerance of 10 ps
(Release 1.1: column norms, section Clean-checkout run release_1_1).

Where sign-off keeps its parasitics
-----------------------------------

We ran ``signoff run signoff/sqrd_engine_eco.toml --only slack`` on the 1.1
partition (``build/signoff/views_1_1_slack``, 402 s, setup +19.9 ps and hold
+13.8 ps as in release_1_1). Sign-off reads the final DEF into OpenROAD
(``layout/final.odb``, with the netlist ``layout/final.v``), sets the cut
resistances of V1 to V9, extracts once with the platform's
``rcx_patterns.rules`` and writes the result as ``parasitics/SS.spef``,
``FF.spef`` and ``TT.spef``. Its timing at every corner reads the SPEF of that
corner. The three files are the same bytes (75,012,798 for the 1.1
partition), because the ASAP7 rules hold a single model. Its extraction
keeps 600,433 coupling capacitors over 0.1 fF, where the router's extraction
in the abstract stage keeps none (``0 ccs`` in its log).

So the typical corner has a sign-off SPEF of its own name, ``TT.spef``, and
the typical view is written from it. It carries the same wires as the slow
and fast ones.

The view stage
--------------

``make partition-views`` writes the partition's LEF and its slow, fast and
typical Liberty views into ``PARTITION_VIEWS_DIR`` from the partition build
in ``PARTITION_VIEWS_BUILD`` and the sign-off run in
``PARTITION_VIEWS_SIGNOFF`` (``flow/engine_views``). The defaults are those
of release 1.2. It runs in the router, one session a corner:

* the cell and macro Liberty of that corner only,
* sign-off's ``layout/final.v`` and the SPEF of that corner, with every
  loaded driver annotated (60 drivers have no parasitics, none of them
  loaded),
* the partition's functional SDC without its ``set_driving_cell`` lines, as
  the abstract stage writes it,
* ``write_timing_model`` for the corner.

The LEF is written from the final database by ``write_abstract_lef``, as the
abstract stage does. For 1.1 it is the same file as that stage's LEF. The
stage first requires that the sign-off run has read the present final DEF
(``scripts/signoff_matches.py``), and it sums its inputs but never makes them,
so it starts no partition build or sign-off run.

Release 1.1
-----------

Both runs time the 1.1 partition and the 1.1 top (the 1.0 layout) on
sign-off's extraction: the partition from ``views_1_1_slack``, the top from
``signoff run signoff/sqrd_top_eco.toml --only parasitics``
(``build/signoff/views_1_1_top``). Only the partition's views differ. The
flat sessions are the same in both (func setup +11.1 ps, hold +9.1 ps; shift
+364.2 ps, +9.1 ps), and the top through the views reads +57.4 ps and
+9.1 ps with either set.

.. code-block:: text

    make check-flat FLAT_PARASITICS=signoff FLAT_ENGINE_SIGNOFF=build/signoff/views_1_1_slack \
      FLAT_TOP_SIGNOFF=build/signoff/views_1_1_top FLAT_ENGINE_DEF=build/eco/sqrd_engine/6_final.def \
      FLAT_TOP_DEF=build/eco/sqrd_top/6_final.def FLAT_DIR=build/views_1_1/flat_router \
      FLAT_ENGINE_VIEW=build/eco/sqrd_engine/abstract/sqrd_engine            # before
    ... FLAT_DIR=build/views_1_1/flat_signoff FLAT_ENGINE_VIEW=build/views_1_1/sqrd_engine/sqrd_engine   # after

.. list-table:: Release 1.1, func mode, slack in ps at the partition ports
   :header-rows: 1

   * - Port
     - Check
     - Flat
     - View, router's extraction
     - View, sign-off's extraction
   * - ``u_engine7/in_ready`` (worst setup port)
     - setup, SS
     - 81.37
     - 71.24 (-10.13)
     - 78.79 (-2.58)
   * - ``u_engine1/in_ready`` (worst ``in_ready`` in hold)
     - hold, FF
     - 113.26
     - 117.15 (+3.89)
     - 114.42 (+1.16)
   * - ``u_engine0/scan_in[2]`` (worst hold port)
     - hold, FF
     - 28.94
     - 27.88 (-1.06)
     - 27.51 (-1.43)
   * - largest difference, setup
     - setup, SS
     -
     - 10.17 (``u_engine1/in_ready``)
     - 2.72 (``u_engine1/out_data[206]``)
   * - largest difference, hold
     - hold, FF
     -
     - 3.91 (``u_engine6/in_ready``)
     - 1.49 (``u_engine2/in_data[136]``)

Before, the check failed as in release_1_1::

    views: func setup: u_engine1/in_ready view 205.98 ps, flat 216.14 ps
    views: 16 differences over 10 ps or gaps
    flat timing failed: views

After, it passes with ``views: 0 differences over 10 ps or gaps``. Every
group of all eight copies now agrees within 2.72 ps in setup and 1.49 ps in
hold, in both modes. Outputs read up to 2.7 ps more pessimistic through the
views and inputs up to 1.9 ps less. We did not trace these residues further.

The hold slack of ``scan_en`` (about -116 ps at ``u_engine0``, flat and
through the views alike) is not a miss. For the comparison only, the check
times ``scan_en`` as an input at 0 ps against ``core_clk``, which a port
behind 200 ps of clock insertion cannot hold. The top's own bound on
``scan_en`` is judged in the flat and view summaries, and both meet it.

Release 1.1 rebuilt on sign-off's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since commit d61e497 the 1.1 top also reads partition views written from
the partition's sign-off run (``make eco-partition-views``, the stage above
on ``build/eco/sqrd_engine`` and ``build/signoff/sqrd_engine_eco``, into
``build/eco/views/sqrd_engine``). ``make signoff`` therefore builds the 1.1
top after the partition's sign-off run, as it does for 1.2. Release 1.1 as
released (6b75619) keeps its router-extracted views and its miss.

We ran it in the checkout of the whole run signoff_all_1_2 (f0c4f9b with the
new make files), on that run's layouts and sign-off runs, at 09:05 UTC:

* ``make eco-top-final`` wrote the three views and reran the four top stages
  in 2 min 56 s. The LEF equals the abstract stage's byte for byte, and
  ``make check-top-frozen`` finds the top's DEF and netlist those of 1.0.
* ``make check-flat-eco`` passed with ``views: 0 differences over 10 ps or
  gaps``. The largest differences are 2.72 ps in setup
  (``u_engine1/out_data[206]``) and 1.49 ps in hold
  (``u_engine2/in_data[136]``), as in the table above.
* ``signoff run signoff/sqrd_top_eco.toml --only slack`` through the new
  views (``build/signoff/test_top_eco_views``, 122 s) gave setup +55.7 ps
  and hold +8.5 ps, the figures of release_1_1.

Release 1.2 top
---------------

The top of release 1.2 keeps the 1.0 netlist and layout. ``flow/top_1_2.mk``
runs release 1.1's top stages on the 1.0 database with the partition's views
from the stage above and the partition's GDS, into
``build/release_1_2/sqrd_top``. Its repair stage writes its input unchanged.
``make check-top-frozen-1_2`` finds the DEF and netlist byte for byte those of
release 1.0, and fails on a copy of the 1.0 DEF with ``u_engine0`` moved by
one database unit::

    top 1.2 frozen FAIL: build/release_1_2/sqrd_top/6_final.def differs from build/views_frozen_bad/6_final.def

``make check-flat-1_2`` is ``check-flat`` on the sign-off runs of both 1.2
levels, with the 1.2 partition's views. Until the 1.2 partition existed the
1.1 partition stood in for it (``PARTITION_VIEWS_BUILD``,
``PARTITION_VIEWS_SIGNOFF`` and ``PARTITION_VIEWS_DIR``, and ``-D`` for the
``[vars]`` of ``signoff/sqrd_top_1_2.toml``). With the 1.1 partition and a
top sign-off run ``--only parasitics,slack`` of the 1.2 configuration
(``build/signoff/views_1_2_top_standin``) it passed with the figures of 1.1
above, and the top's sign-off slack through the new views was +55.7 ps setup
and +8.5 ps hold, as through the router's views in release_1_1. Given the
router's views instead (``R12_FLAT_ENGINE_VIEW``) it failed on the 16
``in_ready`` ports.

The 1.2 partition is the ECO of 22:57 in ``build/release_1_2/sqrd_engine``.
Its whole sign-off run did not exist yet, so the views were written from the
run ``build/signoff/r12_frozen`` (``--only frozen,equiv,slack,electrical`` on
the present DEF, setup +19.9 ps, hold +13.8 ps), and the top was judged by
``signoff run signoff/sqrd_top_1_2.toml --only parasitics,slack``
(``build/signoff/views_1_2_top_dev``), with ``-D views`` and
``-D partition_signoff`` naming those folders. The partition's LEF is again
the same file as 1.1's. The top's stages reran on the new views and GDS, and
its DEF and netlist are still 1.0's. Its sign-off slack through the views is
+55.7 ps setup and +8.5 ps hold, and the router's final report of the stage
reads +42.6 ps and +12.8 ps, as in 1.1.

.. list-table:: Release 1.2, func mode, slack in ps at the partition ports
   :header-rows: 1

   * - Port
     - Check
     - Flat
     - View, router's extraction
     - View, sign-off's extraction
   * - ``u_engine7/in_ready`` (worst setup port)
     - setup, SS
     - 81.40
     - 71.23 (-10.17)
     - 78.82 (-2.58)
   * - ``u_engine1/in_ready`` (worst ``in_ready`` in hold)
     - hold, FF
     - 113.26
     - 117.16 (+3.91)
     - 114.42 (+1.17)
   * - ``u_engine0/scan_in[2]`` (worst hold port)
     - hold, FF
     - 28.96
     -
     - 27.53 (-1.43)
   * - largest difference, setup
     - setup, SS
     -
     - 10.22 (``u_engine1/in_ready``)
     - 2.72 (``u_engine1/out_data[206]``)
   * - largest difference, hold
     - hold, FF
     -
     - 3.93 (``u_engine6/in_ready``)
     - 1.49 (``u_engine2/in_data[81]``)

``make check-flat-1_2`` passes on the sign-off views: flat func setup
+10.8 ps and hold +9.1 ps, shift +364.2 ps and +9.1 ps, no failing endpoint,
and no port of the eight copies more than 2.72 ps from the views. Given the
1.2 partition's own views from its abstract stage, which are written from the
router's extraction, it fails on the 16 ``in_ready`` ports of both modes
(``views: 16 differences over 10 ps or gaps``).

Hand-off views of release 1.2
-----------------------------

``make views-1_2`` writes both levels' views into
``build/release_1_2/views``: GDS, LEF, Liberty at three corners, netlists
with and without supplies, SPEF and SDC. The SPEF views are copies of each
level's sign-off SPEF, and the top's Liberty views are written from the top's
sign-off SPEF through the partition's new views. ``make check-views-1_2``
reads them back as ``check-views`` does for 1.0, against the two sign-off
runs and the summaries of ``check-flat-1_2``. Both ran once in
``build/views_1_2_dev`` and once in ``build/release_1_2/views``, on the sign-off
runs named above, with the same figures.

On the 1.2 builds, with the sign-off runs named above, 9 of the 12 figures
agree within 2 ps and ``check-views-1_2`` fails on three, all in shift mode:

.. list-table:: Read back against sign-off and ``check-flat-1_2``, ps
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Reference
     - Read back
     - Difference
   * - partition
     - func
     - setup / hold
     - 19.9 / 13.8
     - 19.9 / 13.8
     - 0.0 / 0.0
   * - partition
     - shift
     - setup / hold
     - 7754.2 / 13.8
     - 7757.9 / 13.8
     - **+3.7** / 0.0
   * - top
     - func
     - setup / hold
     - 55.7 / 8.5
     - 56.2 / 8.0
     - +0.5 / -0.5
   * - top
     - shift
     - setup / hold
     - 364.6 / 8.5
     - 364.6 / 15.7
     - 0.0 / **+7.2**
   * - flat
     - func
     - setup / hold
     - 10.8 / 9.1
     - 11.0 / 8.0
     - +0.2 / -1.1
   * - flat
     - shift
     - setup / hold
     - 364.2 / 9.1
     - 364.6 / 13.8
     - +0.4 / **+4.7**

The three have the causes found for release 1.0 (Hand-off views read back,
section Why the others differ). In shift mode ``scan_en`` holds the clock
gates open, and OpenSTA then passes only the falling edge to the registers
behind them:

* Partition shift setup (+3.7 ps). The SDC view resolves the port budgets to
  ``u_norm_update.round_s2[14]``, sign-off at SS to
  ``u_norm_update.inner_im[14]``, because OpenSTA's mean arrival leaves out
  the gated registers. The worst path is the same (``scan_in[1]`` into
  ``u_ingress.beat_columns[179]``).
* Top shift hold (+7.2 ps). Sign-off's worst hold ends at the gated FIFO
  entry ``u_est_fifo.g_entry[7].u_entry.q[81]`` (+8.5 ps), which OpenSTA does
  not time, so the read-back finds ``u_est_fifo.u_read_pointer_sync.stage[0][1]``
  (+15.7 ps).
* Flat shift hold (+4.7 ps). The flat check runs in the router's timer and
  finds the same FIFO entry (+9.1 ps). The read-back finds
  ``u_engine0/u_ingress.pending_norm[122]`` (+13.8 ps).

The flat figures of release 1.0 differed by up to 18.8 ps because its flat
check read the router's extraction. With both sides on sign-off's extraction
the functional figures agree within 1.1 ps. With the 1.1 partition standing
in, the read-back gave the same table except partition shift setup, which
was then +1.8 ps.

On the whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~

After the whole sign-off run signoff_all_1_2 had ended (clean checkout of
f0c4f9b), ``make -j4 views-1_2`` and then ``make -j4 check-views-1_2`` ran in
the same checkout, from 07:49 to 08:02 UTC, on its sign-off runs
``sqrd_engine_1_2`` and ``sqrd_top_1_2``. The partition's Liberty views had
been written within the run, from the partition's sign-off SPEF, one
session a corner, before the top was timed through them. ``views-1_2``
passed, the four SDC views use standard commands only, and the read-back
gave the table above figure for figure: 9 of 12 within 2 ps (the largest
1.1 ps, flat func hold), and the same three shift-mode figures off, partition
shift setup +3.7 ps, top shift hold +7.2 ps and flat shift hold +4.7 ps, so
``check-views-1_2`` exited 2 with "views read-back: 3 problems". Their
causes are those given above; none is in functional mode.

One session a corner
~~~~~~~~~~~~~~~~~~~~

With several corners loaded in one session, a partition's fast view can take
the slow corner's clock-to-output and hide hold misses at the top. Read on
2026-12-25 in the clean checkout of dea6222 (run views_1_2_d), the hand-off
views of the partition were each written in a session of its own: the slow
session's log reads 15 slow cell libraries and no other, the fast one 15
fast, the typical one 15 typical (each with the store macro's single view).
The first entry of the rising clock-to-output tables gives, in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - slow
     - typical
     - fast
   * - ``out_valid``
     - 408.6
     - 280.6
     - 207.7
   * - ``in_ready``
     - 491.1
     - 348.1
     - 266.6

The fast view of the working tree's build is byte for byte the same file.
The top's hold through these fast views is compared with flat timing at the
fast corner by ``make check-flat-1_2`` (within 2.7 ps, run flat_1_2).
Nothing was rerun for this note; the figures are read from the files.

Not run
-------

* ``check-views-1_2`` fails on the three shift-mode figures above, from the
  --only runs and from the whole run alike.
* The typical views are written but no check times the typical corner.
* Every figure of a path through a store macro rests on the typical
  ``fakeram_256x64`` view with a 10% derate, and is an estimate.
