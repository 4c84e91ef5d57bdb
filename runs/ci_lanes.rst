CI in three lanes
=================

Until commit a6f7735, ``make ci`` ran its twelve steps one after another:
26.8 minutes on an idle machine (run ci_local_c, runs/signoff_all_1_2c.rst),
above the 20 minutes it aims at. Most steps do not read each other's
results, so ``scripts/ci_run.sh`` now runs them in three lanes side by
side:

* lane A: ``synth-engine`` (release 1.0, whose floorplan release 1.1's
  partition copies), ``eco-engine-final`` (release 1.1's partition to its
  final layout), ``r12-engine-patch`` (it waits for ``r12-synth-engine`` of
  lane B, and writes the patch's netlist too), then ``early-engine-1_2``
  beside ``check-equiv-registers-patch-1_2``;
* lane B: ``r12-synth-engine``, ``function-engine-1_2``,
  ``check-engine-bench-1_2``, ``check-recursion-1_2``;
* lane C: ``function-top-1_2``, ``synth-top``, ``early-top``.

The sources of releases 1.1 and 1.2 and the platform copy, which all lanes
read, are made first and alone (step ``ci-sources``); if that step fails no
other step runs, since lanes that each rebuilt the sources would write the
same files at once. No two steps that run at once build the same file: the
two steps after the patch read only files that exist by then, whose stage
keys are rewritten only when their content changes. Each step writes its
own log under build/ci, and the logs are printed in a fixed order at the
end with each step's verdict and time.

Check of the runner
-------------------

The runner was first run with a stand-in for make that fails chosen goals
(in /tmp, not kept): with ``early-top`` failing it ran every other step,
printed ``failed: early-top`` and ``12 passed, 1 failed`` and exited 1; with
``ci-sources`` failing it ran no other step, printed ``0 passed, 1 failed``
and exited 1. The stand-in also showed that ``r12-engine-patch`` started
only after ``r12-synth-engine`` ended and was given the patch's netlist as
a second goal.

Timing run ci_local_d
---------------------

``.ci/run`` with an empty HOME in a fresh clone of commit a6f7735, from
20:41:58 to 20:56:20 UTC: 13 passed, 0 failed in 857 s of steps, 14 minutes
22 seconds in all with the package step. Beside it ran short simulations of
the top bench in the working tree (one at a time, and four at a time for
about a minute), nothing else.

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - first
     - ``ci-sources``
     - 2 s
   * - A
     - ``synth-engine``, ``eco-engine-final``, ``r12-engine-patch``
     - 67 s, 342 s, 40 s
   * - A
     - ``early-engine-1_2`` beside ``check-equiv-registers-patch-1_2``
     - 220 s, 405 s
   * - B
     - ``r12-synth-engine``, ``function-engine-1_2``,
       ``check-engine-bench-1_2``, ``check-recursion-1_2``
     - 123 s, 123 s, 8 s, 0 s
   * - C
     - ``function-top-1_2``, ``synth-top``, ``early-top``
     - 101 s, 16 s, 81 s

Lane A sets the time: 2 + 67 + 342 + 40 + 405 = 856 s. The release 1.1
partition took 342 s here against 297 s alone, because the other lanes ran
beside it. The register proof of the placed patch, whose time has varied
from 309 to 589 s on the same input, took 405 s; at 589 s CI would take
about 17.5 minutes.

Timing run ci_local_e
---------------------

``.ci/run`` with an empty HOME in a fresh clone of commit 3613618 (the
stricter top bench of release 1.2 included), from 00:51:15 to 01:04:02 UTC:
13 passed, 0 failed in 760 s of steps, 12 minutes 47 seconds in all. Beside
it ran one ``signoff run --only frozen`` of 10 s, nothing else. Lane A:
``synth-engine`` 73 s, ``eco-engine-final`` 274 s, ``r12-engine-patch`` 30 s,
``early-engine-1_2`` 206 s beside ``check-equiv-registers-patch-1_2`` 381 s.
Lane B: 110, 101, 9 and 0 s. Lane C: ``function-top-1_2`` 92 s,
``synth-top`` 16 s, ``early-top`` 67 s.

Timing run ci_local_f (release 1.3)
-----------------------------------

CI now checks release 1.3: lane A builds the layouts that 1.3 reads (the
1.1 partition and the 1.2 ECO, for [frozen]) and the 1.3 partition through
placement, then runs ``early-engine-1_3`` beside the register proof of the
placed partition (``check-equiv-registers-place-1_3``). Lane B synthesizes
1.2 and 1.3 and runs the 1.3 function checks, bench and recursion probe.
Lane C is as before, on the 1.3 top.

``.ci/run`` with an empty HOME in a fresh clone of commit a1a6aa6 (release
1.3's design and flow, commit ade2209, with documents on top), from 06:04:28
to 06:19:12 UTC: 15 passed, 0 failed in 879 s of steps, 14 minutes 44
seconds in all. Beside it ran the view read-back at the end of run
release_1_3 (OpenSTA sessions on one thread each), nothing else.

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - first
     - ``ci-sources``
     - 4 s
   * - A
     - ``synth-engine``, ``eco-engine-final``, ``r12-engine-final``,
       ``r13-engine-place``
     - 86 s, 305 s, 117 s, 36 s
   * - A
     - ``early-engine-1_3`` beside ``check-equiv-registers-place-1_3``
     - 179 s, 331 s
   * - B
     - ``r12-synth-engine``, ``r13-synth-engine``, ``function-engine-1_3``,
       ``check-engine-bench-1_3``, ``check-recursion-1_3``
     - 122 s, 105 s, 119 s, 8 s, 1 s
   * - C
     - ``function-top-1_3``, ``synth-top``, ``early-top``
     - 108 s, 20 s, 64 s

Lane A sets the time: 4 + 86 + 305 + 117 + 36 + 331 = 879 s.

Timing run ci_local_g (release 1.4)
-----------------------------------

CI now checks release 1.4. Lane A is as in ci_local_f, with
``early-engine-1_4`` on the placed 1.3 partition. Lane B runs the 1.4
function checks of the partition, its bench and the recursion probe. Lane C
runs the top's 1.4 function checks and bench, synthesis, the 1.4
synthesized netlist with the 36 scan ports (``r14-synth-top``) and
``early-top-1_4`` on it.

``.ci/run`` with an empty HOME in a fresh clone of commit 007a3e2, from
10:42 to 10:53 UTC: 17 passed, 0 failed in 644 s of steps, 10 minutes
48 seconds in all. Beside it ran the partition sign-off of run release_1_4
(8 threads), so the times below are slower than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - Time
   * - first
     - ``ci-sources``
     - 1 s
   * - A
     - ``synth-engine``, ``eco-engine-final``, ``r12-engine-final``,
       ``r13-engine-place``
     - 44 s, 242 s, 84 s, 43 s
   * - A
     - ``early-engine-1_4`` beside ``check-equiv-registers-place-1_3``
     - 87 s, 230 s
   * - B
     - ``r12-synth-engine``, ``r13-synth-engine``, ``function-engine-1_4``,
       ``check-engine-bench-1_4``, ``check-recursion-1_4``
     - 79 s, 76 s, 87 s, 9 s, 0 s
   * - C
     - ``function-top-1_4``, ``check-top-bench-1_4``, ``synth-top``,
       ``r14-synth-top``, ``early-top-1_4``
     - 72 s, 4 s, 9 s, 3 s, 51 s

Lane A sets the time: 1 + 44 + 242 + 84 + 43 + 230 = 644 s.

Run ci_local_h: ``.ci/run`` with an empty HOME in a fresh clone of commit
43183c5 on an otherwise idle machine, 17 passed, 0 failed in 419 s of steps,
7 minutes 2 seconds in all.

Not done
--------

* CI was timed three times in lanes, on this machine (15 cores); on a
  machine with fewer cores the lanes share them and the gain is smaller.
* The step list is that of run ci_local_c plus ``ci-sources``; nothing of
  releases 1.0 and 1.1 came back into CI.
