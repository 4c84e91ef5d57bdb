Release 1.0: sign-off from a clean checkout
============================================

We cloned commit 6429248 into an empty folder, with no build folder and with
the locked limits beside the checkout, and ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt the platform copy without ``fakeram_256x128``, synthesised both
levels, ran the partition's flow to GDS and its views and the top's flow to
GDS on those views, ran ``signoff --release`` on both levels and then every
one of the project's own checks. It took 33 minutes on 15 cores (12:32 to
13:06 UTC) and exited 0. This is run release_1 of the runs table.

.. code-block:: text

    signoff run signoff/sqrd_engine.toml --release
    PASS  rtl          7 of 7 items passed, 664 s
            note: not a full proof: 673 of 17787 compare points rest on 20000 random cycles
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sqrd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/sqrd_top.toml --release
    PASS  drc          3 of 3 items passed, 1043 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sqrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true`` and nothing is open: there is no
pending row at either level. The lock was judged at both levels. The record
was judged against runs/signoff.csv as committed, which still held the
figures of commit 050a4df. All moved figures lay within its tolerance, and
the file was renewed afterwards from the working tree (``--record`` on the
bench, slack, routing, placement, size and power checks).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sqrd_engine``
     - ``sqrd_top``
   * - setup, worst, SS (ns)
     - +0.0255
     - +0.0557
   * - hold, worst, FF (ns)
     - +0.0127
     - +0.0085
   * - die (um2)
     - 16,848 (goal at most 16,900)
     - 170,400 (goal at most 170,900)
   * - utilization
     - 52.1%
     - rows of the spine and strips only
   * - cells, synthesized
     - 33,896
     - 13,416 (284,484 over all levels)
   * - cells, placed
     - 38,204
     - 21,070
   * - power on the workload, TT (mW)
     - 43.57
     - 356.2
   * - static IR drop
     - 0.22%
     - 1.17%
   * - mutants caught (all, control)
     - 96.7%, 85%
     - 90%, 100%
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
   * - bench
     - 10 runs, tone_cycles 32 x 2 lanes, 275 decompositions/us,
       latency_cycles 117
     - the same

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, RTL and final netlists of both levels
     - pass
   * - recursion probe
     - 13 cycles (bound 16) over 1,451 tones
   * - scan shift, partition and top netlists
     - pass through 4 and 6 chains (11,512 to 11,520 flops in chains 0 to 3)
   * - SLVT share
     - partition 6.91%, top 0.64% (limit 28%)
   * - flat timing
     - func setup +6.8 ps, hold +8.8 ps; shift setup +345.8 ps, hold +8.8 ps
   * - partition views against flat timing
     - 0 differences over 10 ps, worst 2.65 ps (``u_engine7/scan_out[2]``)
   * - register-by-register equivalence, synthesized and final netlists
     - 5,758 of 5,758 registers proved
   * - no ``fakeram_256x128`` in any netlist
     - 6 passed, 0 failed

Not covered by this run
-----------------------

* ``make views`` and ``make check-views`` are not part of ``make signoff``.
  The views were built and read back in the working tree on the same
  layouts (runs/views_readback.rst), where five of twelve read-back figures
  differ by more than 2 ps for the reasons given there.
* The layout pictures were drawn in the working tree from the same layouts.
* CI (``make ci``) is not part of this run.
* The limits of the sign-off itself stand as before: a typical-only SRAM
  view, no LVS deck for the kit, and DRC over sampled windows.
