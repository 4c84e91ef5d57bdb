Release 1.4 again: chain check on every synchronizer (run release_1_4_b)
========================================================================

The plan (Top level, section Scan) requires that no scan chain ends on the
first stage of a synchronizer. In run release_1_4, ``make check-chains-1_4``
matched first stages by the pattern ``_sync\.stage\[0\]``, which finds only
the ``sqrd_sync`` instances whose names end in ``_sync``: 11 flops in
``u_reset.u_est_rst_sync``, ``u_reset.u_core_rst_sync``,
``u_reset.u_core_rst_port_sync`` and the two pointer synchronizers of
``u_est_fifo``. It never looked at the first stages of
``u_reset.u_est_rst_to_core`` (``core_clk``), ``u_reset.u_flush_to_est``
and ``u_reset.u_core_rst_to_est`` (both ``est_clk``, the domain of chain
32). Commit 6e1e715 selects ``stage[0]`` of any instance, with the pattern
``(^|\.)stage\[0\]``: every ``sqrd_sync`` instance names its flops
``stage[0]`` and ``stage[1]``, and no other module of either level has a
register named ``stage``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - chains_1_4_b
     - ``make check-chains-1_4`` at 6e1e715 on the release 1.4 final
       netlists, rebuilt in the working tree from committed files (the
       partition's final DEF, netlist, LEF and Liberty views equal the sums
       of run release_1_3, ``make check-partition-1_4``)
     - PASS: 14 synchronizer first stages, no chain ends on one; the 36
       chains have the lengths, inversions and end flops of run
       release_1_4
   * - chains_1_4_bad
     - the same check on a copy of the top's final netlist in which chain
       32 was made to end on ``u_reset.u_flush_to_est.stage[0]`` (below)
     - FAIL with the corrected pattern, as it must; the pattern of run
       release_1_4 passed the same copy, counting 11 first stages
   * - release_1_4_b
     - ``make signoff SIGNOFF_FLAGS=--release`` in one piece, from a clean
       checkout of 6e1e715 with an empty build folder and the locked limits
       beside the clone
     - both levels SIGNOFF PASS, 17 of 17 own checks passed, exit 0

The bad input of chains_1_4_b moves ``u_reset.u_flush_to_est.stage[0]`` from
the middle of chain 32 to its end by three pin changes: the flop after it
(``u_est_fifo.u_read_pointer_sync.stage[1][0]``) takes the stage's scan
input, the stage takes the output of the chain's last flop
(``u_est_fifo.g_entry[6].u_entry.q[1]``), and the buffer that led from that
flop towards ``scan_out[32]`` takes the stage's output:

.. code-block:: text

   174857c174857
   <  BUFx2_ASAP7_75t_R rebuffer3455 (.A(_03395_),
   >  BUFx2_ASAP7_75t_R rebuffer3455 (.A(_05629_),
   188172c188172
   <     .SI(_05629_));
   >     .SI(_05509_));
   199022c199022
   <     .SI(_05509_));
   >     .SI(_03395_));

.. code-block:: text

   corrected pattern:
   chain 32: 1608 flops, not inverting, u_est_fifo.g_entry[7].u_entry.q[33]$_DFF_P_ to u_reset.u_flush_to_est.stage[0]$_DFF_P_, est_clk
   synchronizer first stages: 14
   scan_chains: chain 32 ends on the synchronizer stage u_reset.u_flush_to_est.stage[0]$_DFF_P_
   scan_chains: FAIL 1 faults
   pattern of run release_1_4:
   synchronizer first stages: 11
   (exit 0)

Release run
-----------

Run release_1_4_b ran from 20:30:57 to 21:46:20 UTC (75.4 minutes, exit 0)
on the replaced machine. Nothing else ran beside it but edits of documents.
The stage times below are read from the dates of the files that each stage
wrote last.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - From
     - Minutes
   * - synthesis and every layout that 1.4 reads (1.0 to 1.3)
     - 20:30:57
     - 10.0
   * - partition sign-off, ``sqrd_engine_1_4``
     - 20:41:00
     - 16.1
   * - partition views and the top's ECO stages 5_1 to 6_shift
     - 20:57:08
     - 1.4
   * - top sign-off, ``sqrd_top_1_4``
     - 20:58:30
     - 23.6
   * - own checks
     - 21:22:08
     - 24.2

.. code-block:: text

   SIGNOFF PASS sqrd_engine_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sqrd_top_1_4: 31 passed; not applicable: antenna, rebuilt, faults
   ...
   chain 32: 1608 flops, not inverting, u_est_fifo.g_entry[7].u_entry.q[33]$_DFF_P_ to u_est_fifo.g_entry[6].u_entry.q[1]$_DFF_P_, est_clk
   chain 33: 1343 flops, inverting, u_est_fifo.u_head.q[19]$_DFF_P_ to u_scatter.g_column[1].u_stage.u_main.q[133]$_DFF_P_, core_clk
   chain 34: 1344 flops, not inverting, u_scatter.g_column[1].u_stage.u_skid.q[64]$_DFF_P_ to u_gather.g_column[1].u_stage.u_main.q[114]$_DFF_P_, core_clk
   chain 35: 1344 flops, not inverting, u_gather.g_column[1].u_stage.u_main.q[119]$_DFF_P_ to u_gather.g_column[3].u_stage.out_valid$_DFFE_PP_, core_clk
   synchronizer first stages: 14
   PASS  check-chains-1_4
   ...
   own checks: 17 passed, 0 open, 0 failed

Every figure equals run release_1_4's: setup and hold +0.027 and +0.003 ns
at the partition, +0.057 and +0.009 ns at the top, IR drop 0.26% and
1.12%, power 41.7 and 340.8 mW, mutants 93.3%/90% and 93.3%/100%,
coverage 100% at both levels, flat setup +27.0 ps and hold +2.8 ps in
OpenSTA with every partition port within 3.76 ps of the views, and the
view read-back within 2.0 ps. The partition's four mutant survivors are
the same (#11, #20, #102, #108), as are the top's two (#8, #24). The 1.4
top's final DEF and netlist of the clean checkout equal those of the
working tree byte for byte. The sign-off bench logs of ``sqrd_engine_1_4``
give the latency lines of run bench_latency_1_4: back to back 133 to 230
cycles.

The check lines of both sign-off runs, in the order they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  macros       7 of 7 items passed, 58 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  crossings    2 of 2 items passed, 134 s
   PASS  bench        13 of 13 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  drc          3 of 3 items passed, 494 s
   PASS  exceptions   3 of 3 items passed, 544 s
   PASS  clocks       10 of 10 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 544 s
   PASS  sdc          20 of 20 items passed, 544 s
   PASS  gatesim      20 of 20 items passed, 553 s
   PASS  power        3 of 3 items passed, 721 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  rtl          7 of 7 items passed, 965 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 89 s
   PASS  slack        36 of 36 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  corners      11 of 11 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 107 s
   PASS  frozen       4 of 4 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 127 s
   PASS  bench        14 of 14 items passed, 130 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  macros       7 of 7 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 319 s
   PASS  sdc          23 of 23 items passed, 321 s
   PASS  constrained  19 of 19 items passed, 329 s
   PASS  gatesim      20 of 20 items passed, 332 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
