Sign-off of the partition
=========================

Two whole sign-off runs were made on ``sqrd_engine``. The first (engine1) ran
on the layout of the RTL before commit 48719ee and failed. The second
(engine2) ran on the layout rebuilt from commit 48719ee with
``make engine-final engine-abstract`` and passed.

First run
---------

engine1 failed three checks:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 380 ports meet logic with no buffer or pad between
  FAIL  slack        33 of 36 items passed
        fail output_setup/func/SS: -0.059427 ns (at least 0), core_rst_n to in_ready
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for sqrd_engine

The slack miss was the port-to-port logic of the placement record
(``core_rst_n`` and ``in_data[192]`` to ``in_ready``, ``core_rst_n`` to
``out_valid``). Commit 48719ee drives every output of the partition from a
flop and registers the reset once inside. The layout flow now puts a buffer
on every port. The record was written by the second run (``--record``).

Second run
----------

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 169 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 1270 of 17190 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS sqrd_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine1
     - engine2
   * - setup slack, worst mode and corner (ns)
     - -0.059
     - +0.026
   * - hold slack (ns)
     - +0.003
     - +0.013
   * - synthesized cells
     - 32,370
     - 33,896
   * - placed cells
     - not taken
     - 38,204
   * - utilization (cells, taps and macros over the core)
     - not taken
     - 52.1%
   * - die (um2)
     - 16,292
     - 16,848 (127.87 x 131.76 um)
   * - power, workload at SS (mW)
     - 43.3
     - 43.6, of which 28.4 is the four SRAMs
   * - static IR drop
     - passed
     - 0.22% (1.6 mV) against 1.0%
   * - clock skew, latency (ps)
     - not taken
     - 31, 237
   * - mutants caught (all, control)
     - passed
     - 96.7%, 85%
   * - coverage (lines, branches)
     - passed
     - 100%, 100%

What was not checked
--------------------

* The SRAM has a typical timing view only, so paths through it are estimates
  (derated by 10% in the constraints).
* The DRC deck ran on 36 of 169 windows of 10 um, as sign-off does on a die of
  this size. 17,836 markers lie in rules that stock blocks break too.
* No device extraction: the kit has no LVS deck.
* The IR drop is at the typical corner, fed at the partition's M5 pins, with
  4 mW for each SRAM added to the workload's power.
