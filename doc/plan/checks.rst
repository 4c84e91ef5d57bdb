Own checks
----------

Sign-off covers the bench, equivalence, timing, the layout and the grid. Our
own scripts hold the design to the targets that it does not measure: a clean
four-state reset, the recursion bound, the scan chains, the SLVT share and the
partition utilization. The simulations run from ``tools/checks.mk`` with their
harnesses in ``tests/probe``, and the file parsing is in ``scripts``.

Every check fails when an input is missing, cannot be read or is cut short. A
simulation passes only when its harness prints its own pass line, so a run
that stops early or trips an assertion of the RTL fails as well. Every wait
in a harness is bounded, so a design that never answers fails instead of
hanging.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Reads
     - Limit
     - Left out
   * - Four-state reset
     - ``check-fourstate`` (RTL), ``check-fourstate-netlist``
     - The RTL, or the final or synthesized netlists with the kit's cell
       models and no timing. The first four tones of ``tests/cases/tones.hex``.
     - Both resets are held for the specification's minimum of 8 cycles of
       their own clocks. From their release no control output (``est_ready``,
       ``det_valid`` and ``sts_*`` at the top, ``in_ready``, ``out_valid`` and
       ``sts_*`` of the partition) may be unknown just before a rising edge of
       its clock, over 300 idle cycles, one configuration beat, four tones and
       600 cycles after them. All 12 result beats must leave.
     - Data outputs, one reset alone, resets in mid-traffic and random start
       states, which the testbench covers.
   * - Recursion
     - ``check-recursion``
     - The partition RTL, with every tone of ``tests/cases/tones.hex`` offered
       back to back and the output always ready.
     - At most 16 cycles, the specification's bound, from the cycle of a norm
       write to the cycle in which the next selection result of the same tone
       is valid. Tones are told apart by their egress record. Every tone must
       make four selections, and every norm update must be answered by one.
     - Netlists, and the top, where the partitions run the same schedule.
   * - Scan shift
     - ``check-scan``
     - The stitched final netlist of the partition (chains 0 to 3), and the
       final netlist of the top with the partition's netlist below it
       (chains 0 to 5).
     - ``scripts/scan_chains.py`` traces each chain for its flop count and its
       inversions (every SDFH flop inverts, as may an inverter on the way), and
       every flop must lie on a chain. The simulation then shifts a random
       pattern with ``scan_en`` at 1 and a 10 ns clock, for twice the longest
       chain plus 16 cycles. Each ``scan_out`` must stay unknown for exactly
       the chain's flop count and then return every bit it was given.
     - Capture, timing, and the split of the top's chains by clock, because
       the harness drives both clocks as one.
   * - SLVT share
     - ``check-slvt``
     - The final DEF of each level, or a netlist.
     - SLVT at most 28% of the level's standard cells. Taps, fillers, decaps,
       macros and partitions are not counted.
     -
   * - Utilization
     - ``engine-check-floorplan``
     - The placed partition DEF.
     - Cells, taps and macros over the core, between
       53 / (1 + ``CORE_GROWTH``) - 3 and 53%.
     - Held by ``scripts/check_floorplan.py`` with the floorplan targets, and
       not repeated here.

Each check was seen to fail on a bad input:

* four-state: the RTL with the reset of ``record_busy`` in egress removed,
  and the synthesized partition with the ``sts_busy`` flop fed from its own
  output (``sts_busy`` unknown in every cycle);
* recursion: the scheduler with the selection of step 1 moved from phase 26 to
  phase 30 (17 cycles, and the RTL assertion fails with it);
* scan shift: the final partition netlist with the ``SE`` pin of one flop
  tied low, and with one ``SI`` pin moved to the wrong flop, and a wrong length
  or inversion in the chain file;
* SLVT share: the partition netlist with every RVT cell renamed to SLVT
  (76%);
* all of them with a missing input file.
