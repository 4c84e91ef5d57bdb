Verification
------------

The top-level testbench (``sqrd_top_tb``) is written from the interface
document and checks the block against the reference model's vectors in
``tests/cases``. It drives the estimate stream, predicts every output from the
order in which the block takes beats, and compares the detector stream bit for
bit. The partition has no bench of its own. It is tested where it stands, as
``dut.u_engine0`` to ``dut.u_engine7`` of the top.

How the bench predicts
~~~~~~~~~~~~~~~~~~~~~~

A model of the parser runs on every beat that the block takes. It frames
tones, counts blocks, holds the configuration and counts the parser's status
events. Each finished tone gives three expected detector beats. The bench
builds their headers (beat number, ``block_start``, ``block_end``) itself, and
takes the payload and the flags from ``results_sN.hex`` at the scale of the
tone's block. Tones are picked from ``tones.hex`` by index, so a payload is
always one that the model computed.

In every ``core_clk`` cycle the bench checks:

* each detector beat against the next expected one, in tone order;
* that ``det_valid`` and ``det_data`` hold while a beat waits for ``det_ready``;
* that ``sts_orphan_beat``, ``sts_bad_packet`` and ``sts_block_error`` never
  run ahead of their causes, and match the model's counts whenever the stream
  has been idle for 40 cycles;
* that every tone flagged in its header gives a pulse of each of its flags
  between its last estimate beat and 4 cycles after its last detector beat,
  and that no flag pulse comes while no tone with that flag is in flight;
* ``sts_resync`` against the model when the stream is idle, ``sts_busy`` low
  when the block is empty, and high while a parsed tone waits for 40 cycles or
  more; the release 1.2 bench checks ``sts_busy`` in every cycle against the
  interface, section Release 1.2 (runs/busy_strict.rst);
* that no status output and no ``det_valid`` is unknown once reset has acted;
* that a tone alone in the block, with ``det_ready`` high, sends beat 2 in the
  cycle after beat 1. A partition forms beat 2 from its record without a store
  read and pushes it right behind beat 1, and every gather stage passes one
  beat a cycle at a fixed latency, so a later beat 2 means a stage lost a
  cycle. Beats 0 and 1 may be one or two cycles apart, depending on the store
  grant.

Resets
~~~~~~

The bench drives each reset asynchronously and applies the interface
document's reset table. A core reset drops every tone not yet sent and
returns the configuration to scale 2 and 512 tones. An estimator reset keeps
the configuration and every tone already parsed. In both cases the next beat
is parsed under resync. ``est_ready`` must be low while a reset is asserted,
no beat may be taken then, and ``est_ready`` must be high again within 16
``est_clk`` cycles of the later reset's end. ``det_valid`` must be low during
a core reset.

The interface document gives no delay from a reset pin to the logic behind
it, so the bench allows the following.

.. list-table::
   :header-rows: 1

   * - Event
     - Allowance
   * - ``est_ready`` low after ``est_rst_n`` falls
     - 4 ``est_clk`` cycles
   * - ``est_ready`` low after ``core_rst_n`` falls
     - 7 ``est_clk`` cycles
   * - ``det_valid`` low after ``core_rst_n`` falls
     - 4 ``core_clk`` cycles, in which beats already due may still be sent
   * - ``est_ready`` high after the later reset ends
     - seen high by the 17th ``est_clk`` edge
   * - tones in doubt at an estimator reset
     - those whose beat 1 was taken within 24 ``core_clk`` cycles before it,
       and, when the FIFO is backed up, every tone not yet sent

A tone in doubt may have been parsed or may still have been in the FIFO. The
bench then accepts any leading part of those tones in order, and nothing after
a gap. When the FIFO is known to be full, the tone whose beat 1 was the last
beat taken must not come out.

Runs
~~~~

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and a reason. A watchdog
stops a run at 200 us of simulated time, or after 4000 ``core_clk`` cycles
with a tone due and ``det_ready`` high but no detector beat. The core clock
period is taken from ``+period_ns``. ``est_clk`` runs at 1.111 ns with a phase
that walks against ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - one tone alone for latency, then 700 tones back to back at 512 tones a
       block and scale 0, ``det_ready`` high
     - all outputs, and tone_cycles at most 64/LANES
     - the sustained rate of the requirements, DR1, DR2, DR3, power activity
   * - ``block8``
     - 640 tones back to back at 8 tones a block
     - all outputs, and tone_cycles at most 64/LANES
     - DR2
   * - ``backpressure``
     - the workload's stream with ``det_ready`` low in 30% of cycles at
       random and stalls of 20 to 300 cycles
     - all outputs, one latency for every tone
     - the latency section of the interface document
   * - ``random`` (seeds 1 and 2)
     - random gaps and backpressure (long stalls included), configuration
       packets in mid-block, illegal scales and tone counts, unknown types,
       orphan and replaced beats, early and missing block starts
     - all outputs, nothing dropped when ``est_ready`` falls under backpressure
     - the ordering section of the interface document
   * - ``framing``
     - resync at start, orphan beat 1, a beat 0 replacing a held one, a
       configuration beat between the beats of a tone, an early block start, a
       block past its length, blocks of 12, 468, 1 and 5, resync after each
       reset
     - headers, ``sts_*`` pulses and ``sts_resync``, configuration kept or
       cleared
     - blocks and framing, DR4
   * - ``numeric``
     - every directed case at all four scales, eight times each so that every
       case passes through every partition, each flagged tone alone followed
       by a plain one, and the last random tones
     - payload, header flags and their pulses, beat 2 right after beat 1 for
       the tones sent alone
     - DR5
   * - ``reset_est``, ``reset_core``, ``reset_both``
     - resets in mid-traffic (some while a detector tone is half sent), at the
       minimum length and longer, with ``det_ready`` held low until
       ``est_ready`` has been low for 40 cycles, and swept across
       one tone's crossing in 0.413 ns steps over 32 steps, from a random start
       state; a beat waits at ``est_valid`` as each reset ends
     - the reset table, ``est_ready`` and ``det_valid`` in reset, order kept
       after an estimator reset, order restarted after a core reset
     - resets of the requirements, DR4

The reset runs use only tones that flag nothing, so any flag pulse in them
fails.

Figures
~~~~~~~

The workload run prints the figures below. ``block8`` prints
``tone_cycles_block8`` in the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``tone_cycles``
     - 8 times the ``core_clk`` cycles between beat 0 of output tones 64 and
       576, divided by 512
   * - ``lanes``
     - ``LANES`` of ``sqrd_pkg``
   * - ``decompositions_per_us``
     - tones per microsecond over the same window, at the run's period
   * - ``latency_cycles``
     - ``core_clk`` cycles from the first tone's beat 0 taken at ``est_*`` to
       its beat 0 on ``det_*``, with the block otherwise empty

The workload, block8 and backpressure runs also print the latency of every
tone as plain lines (``LATENCY run=... to=transfer`` and ``to=valid``, least,
median and most, in cycles and ns), which sign-off does not record. In the
workload and block8 runs a tone fails when its beat 0 is valid on ``det_*``
more than 248 cycles after its beat 0 was taken, the limit of the interface
(section Latency and throughput). Release 1.0's bench, in tb/, keeps that
release's limit of 224 cycles.

Survivors that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant draw leaves seven survivors that the prover does not settle within
its time limit. Each is rebuilt as a copy of the RTL with the one change
(``tests/survivors``) and checked against the design at the partition ports
with ``scripts/prove_survivor.py``. A partition proof also covers the three
mutants drawn in the top, because the top sees the partition only through
these ports. Two methods are used:

* register match: the registers of the design and the mutant are paired by
  name and proved equal by induction. A pass holds for every cycle from any
  common state, so it has no depth.
* bounded check from reset: design and mutant run side by side from four
  cycles of reset with free inputs. Every register of the mutant outside a
  short list that may differ is compared with its twin in the design, so the
  check fails at the first cycle in which the two part, before any output
  can. The store macros are modelled by their low 64 words, and an access
  above them fails the check.

The bounded check needs 180 cycles. After the reset is released, the first
tone takes two input beats, waits up to 31 cycles for a phase 0 start,
spends 72 cycles in the table and then passes the egress reads and the output
register, which puts its last beat on ``out_data`` about 120 cycles after the
reset. The tone of the other context starts 32 cycles later, so 180 cycles
cover two complete, overlapping tones. A bounded pass is a proof only to its
depth.

Each job was limited to 15 minutes and two threads, because a sign-off run
shared the machine. Only one survivor is proved. The others stay open and
keep the argument from the cycle table, which no check confirms yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no output changes
     - Result
   * - clock inverted at one register file gate (partition)
     - ``u_regfile``, context 0, column 3, rows 0-1
     - The register then loads on the falling edge of the cycle whose enable
       it latched, half a cycle early. Its readers (lane operands and the q
       write-back) sample on the rising edge, and by the cycle table no read
       of a context's register file falls in a cycle in which the same half
       of the same column is written. The only overlap, at phase 1, is the
       load of column 0 of a new tone while the step 3 normalization of the
       tone before it in that context reads the last-column register.
     - Unproved. The bounded check found no difference but reached only 27
       of 180 cycles in 745 s. The register match does not apply, because
       the mutated register differs by design.
   * - coefficient write enable stuck at 1 (partition)
     - ``u_norm_update.coefficient``, context 0, slot 2
     - The register then takes the scaled value every cycle. Slot 2 is read
       only by the updates of step 0 at offsets 25 and 26. Its value is
       scaled at offset 21, and the norm updater takes no other input until
       offset 32, so it keeps presenting the same product with the same
       reciprocal and the register still holds the right coefficient.
     - Unproved. The bounded check reached the end of the 64-word store
       model at cycle 71, in the design and the mutant alike (175 s). No
       register of the mutant had parted from the design by then.
   * - beat tag loaded every cycle (partition)
     - ``u_ingress.beat_tag``
     - The tag then follows the input register, which loads ``in_data``
       whenever ``in_ready`` is high. Only the tag written with word 0 is read
       back. While beat 0 waits to write word 0, ``in_data`` shows either beat
       0 or beat 1 of the same tone, because the scatter stage's main register
       changes only when it takes the next beat of the stream, and that beat
       is beat 1. Both beats carry the same tag.
     - Unproved. The bounded check found the store word written at cycle 42
       with a different tag (word 11 of bank 0, upper macro). The argument
       expects this, because only the tag of word 0 is read back, but the
       check cannot show it while the store must match. With the store
       allowed to differ, the check reached the end of the 64-word store
       model at cycle 71 in both (55 s).
   * - bank 1 enable stuck at 1 in idle cycles (partition)
     - ``u_store``, bank 1
     - The macros then read at the egress address in cycles in which no unit
       uses the bank. Every read result is used only in the cycle after a
       granted access, so the extra reads are never seen.
     - Unproved. The bounded check found no difference but reached only 45
       of 180 cycles in 619 s.
   * - ``inner_slot[0]`` inverted (top)
     - ``u_engine6.u_norm_update``
     - The register holds through its own output, so an inverted output makes
       the stored value toggle every cycle while it holds. The value is read
       exactly two cycles after each load, when it is right again. Inner
       products end at least two cycles apart in the cycle table, so no load
       comes between.
     - Unproved. The bounded check found no difference but reached only 71
       of 180 cycles in 545 s.
   * - saturation bound 8190 instead of 8191 (top)
     - ``u_engine0``, lane 1, ``saturate_entry``
     - The only value that the mutant treats differently is 8191, which
       saturates to 8191.
     - Proved by register match in 328 s. Every one of the 35137 matched
       signals is equal, so the mutant is equivalent to the design in every
       cycle. The bounded check from reset was not needed.
   * - tag bit 3 of age 1 stuck at 1 (top)
     - ``u_engine3.u_scheduler.tone_tag``
     - Ages 1 and 2 tag the write-backs of words 1 to 3. Egress and the
       scheduler read the tag of word 0 alone.
     - Unproved. The bounded check reached the end of the 64-word store
       model at cycle 71, in the design and the mutant alike (31 s). No
       register of the mutant had parted from the design by then.
