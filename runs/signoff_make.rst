Sign-off from a clean checkout
==============================

We cloned commit 050a4df into an empty folder (no ``build``) and ran
``make signoff SIGNOFF_FLAGS=--record``. Make rebuilt the platform copy,
synthesized both levels, ran the partition's flow to GDS and its abstract,
ran the top's flow to GDS, then sign-off on the partition and on the top, and
the project's own checks. It exited 0 in about 45 minutes on 15 cores, with CI
running beside it.

::

  SIGNOFF PASS sqrd_engine: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS sqrd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone without the locked limits beside
it, and record is not compared in a recording run. Both were judged in the
working tree on the same commit's layouts: run engine3 for the partition (28
passed) and run top2 for the top (``SIGNOFF PASS sqrd_top: 30 passed``), lock
and record included. The partition's figures from the clean run equal those of run
engine2, digit for digit, so the flow repeats exactly at 8 threads.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sqrd_engine``
     - ``sqrd_top``
   * - setup slack, worst mode and corner (ns)
     - +0.026
     - +0.068
   * - hold slack (ns)
     - +0.013
     - +0.011
   * - die (um)
     - 127.87 x 131.76 (16,848 um2)
     - 589.82 x 288.90 (170,400 um2)
   * - utilization
     - 52.1%
     - 82.2% (partitions counted as macros)
   * - placed cells
     - 38,204
     - 21,401, and 284,484 at all levels
   * - power on the workload (mW)
     - 43.6
     - 356.3
   * - static IR drop
     - 0.22% (1.6 mV), limit 1.0%
     - 1.17% (8.2 mV), limit 2.0%
   * - clock skew, latency (ps)
     - 31, 237
     - 29, 523
   * - mutants caught (all, control)
     - 96.7%, 85%
     - 90%, 100%
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
   * - DRC and router markers
     - 0, 0
     - 0, 0

Own checks
----------

All passed in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, RTL and final netlists of both levels
     - no unknown control output after reset
   * - recursion probe
     - 13 cycles, bound 16
   * - scan shift through every chain of both levels
     - four chains of the partition, six of the top, pattern out as shifted in
   * - SLVT share
     - partition 6.91%, top 0.98%, limit 28%
   * - flat timing of the hierarchy
     - func setup +0.2 ps at SS, hold +1.4 ps at FF; shift setup +341 ps,
       hold +1.4 ps
   * - no ``fakeram_256x128``
     - none in the six netlists of both levels

Not checked
-----------

* Paths through the SRAM rest on its typical-only view, so store timing and
  SRAM power are estimates.
* The kit has no LVS deck, so no device was extracted, and DRC ran on 37 of
  182 windows of the partition and 343 of 1,711 of the top.
* The partition's RTL check rests partly on random cycles (938 of 17,787
  compare points).
* Seven mutant survivors are argued in the test plan to change no output,
  and are not proved.
