Release 1.2: sts_busy
=====================

Release 1.2 keeps the partition's ``sts_busy`` high over the whole passage of
a tone (design review, row 25). The RTL change is eco/1_2/rtl.patch on the
release 1.1 sources, one register (``u_ingress.half_held``) and two more
terms of ``holding``. The layout is an incremental ECO of the routed 1.1
partition (runs/eco_1_2_engine.rst), and the top keeps release 1.0's layout,
timed through partition views written from sign-off's parasitics
(runs/views_signoff_parasitics.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - release_1_0_again
     - 843aa19, clean checkout
     - ``make signoff SIGNOFF_FLAGS=--release`` on a new machine, stopped by
       us after release 1.0's sign-offs and own checks, when release 1.1's
       partition sign-off had started
     - SIGNOFF PASS sqrd_engine (29 passed) and sqrd_top (30 passed); every
       own check of 1.0 passed, flat +6.8 / +8.8 ps and views within 2.7 ps,
       as in release_1
   * - sqrd_engine_1_2
     - 4082115 (working tree)
     - whole sign-off of the 1.2 partition, no record row yet
     - FAIL on record alone, 29 passed, [frozen] passed. The record rows were
       written from this run's figures
   * - sqrd_top_1_2
     - 713ec82 (working tree)
     - whole sign-off of the 1.2 top with ``--record``
     - FAIL on levels alone (the partition run's record miss), 29 passed
   * - own checks
     - 713ec82 (working tree)
     - the 1.2 checks of ``make signoff-1_2``
     - passed but the register proof of the synthesized partition (356
       points open, listed): partition and top benches, four-state on RTL and
       netlists, recursion 6, scan, SLVT 14.2% / 0.64%, macros, flat
       (+10.8 / +9.1 ps, views within 2.7 ps), register proof of the final
       partition (6,574 of 6,574)
   * - release_1_2
     - 1f959ec, clean checkout
     - ``make signoff-1_2 SIGNOFF_FLAGS=--release``
     - sqrd_engine_1_2: SIGNOFF PASS with the release bars, 30 passed (lock,
       goals, record and [frozen] judged), in 28.5 minutes.
       sqrd_top_1_2: SIGNOFF PASS with the release bars, 31 passed (lock, goals, record, levels and [frozen] judged), in about 35
       minutes, its DRC 2,116 s of them. The own checks of the run had
       started when this record was written, and the register proofs come
       last

The clean checkout of 713ec82 rebuilt releases 1.0, 1.1 and 1.2 to GDS before
it was moved to 1f959ec, which adds only the top's record rows. Its final
DEF of each level and the 1.2 netlist equal the working tree's byte for byte.
The build took 13.0 minutes for release 1.0 (synthesis of both levels, the
partition and the top to GDS), 5.2 minutes for release 1.1's partition and
4.3 minutes for the 1.2 ECO, on 8 threads each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition setup at SS, hold at FF
     - +19.9 ps, +13.8 ps
     - +19.9 ps, +13.8 ps
   * - top setup, hold
     - +55.7 ps, +8.5 ps
     - +55.7 ps, +8.5 ps
   * - flat timing, views against flat
     - +11.1 / +9.1 ps, 10.1 ps (missed)
     - +10.8 / +9.1 ps, 2.7 ps
   * - IR drop, partition and top
     - 0.25%, 1.22%
     - 0.25%, 1.22%
   * - power, partition and block
     - 45.2 mW, 369 mW
     - 45.2 mW, 369 mW
   * - cells synthesized, placed
     - 37,281, 42,771
     - 37,654, 42,821
   * - ``sts_busy`` strict benches
     - 7 of 12 and 2 of 3 runs fail
     - pass
   * - register proof, final and synthesized
     - 312 undecided on both
     - 6,574 of 6,574; 356 points open

Stage times
-----------

A whole sign-off of the partition took 81 minutes and of the top 42 minutes
on this machine while other runs shared it, and the top's DRC alone 41
minutes. Release 1.0's top sign-off in release_1_0_again took 149 minutes
with two other sign-offs beside it. The register proof of the synthesized
1.2 partition runs to its 40-minute budget. With the three releases' six
sign-offs at 25 to 45 minutes each, ``make signoff`` for all three takes
about four to five hours, more than was left of this session when release
1.2 was complete, so the releases were signed off in the parts above.

What failed or stays open
-------------------------

* ``make check-equiv-registers-1_2``: 356 points of the synthesized 1.2
  partition open after 2,400 s (signoff/pending).
* ``make check-views-1_2``: three shift-mode read-back figures 3.7 to 7.2 ps
  from sign-off, from OpenSTA's handling of clock gates held open, on the
  --only runs and again on the whole run signoff_all_1_2. It is not part of
  ``make signoff``.
* The own checks of release_1_2 were stopped with the session that ran
  them, after five had passed (both benches, four-state on RTL and
  netlists, recursion). The whole sign-off run signoff_all_1_2 (clean
  checkout of f0c4f9b) later ran all of 1.2's own checks: every one passed
  but the listed register proof of the synthesized partition
  (runs/signoff_all_1_2.rst).
* ``make signoff`` for all three releases ran in one piece in
  signoff_all_1_2: six SIGNOFF PASS, and an own-check verdict that failed
  (runs/signoff_all_1_2.rst).

Sign-off lines of release_1_2::

    PASS  frozen       7 of 7 items passed, 399 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sqrd_engine_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 70 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sqrd_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults
