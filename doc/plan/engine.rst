Partition
=========

The partition (``sqrd_engine``) decomposes the tones that the scatter sends it,
two tones at a time, on two complex multiply-accumulate lanes. A new tone
starts every 32 cycles and each tone lives for 72 cycles, so at any time one
tone is in its first half, one in its second half, and for a few cycles a
third finishes its last normalization. The schedule is static: a 32-cycle
table says what every unit does in every cycle, and the data only decides
which column an operation reads.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``sqrd_ingress``
     - takes beats, writes one tagged word per column, computes the starting
       norms, holds one waiting tone per bank
   * - Column store
     - ``sqrd_store``, ``sqrd_store_bank``
     - two banks of two ``fakeram_256x64`` each, port arbitration
   * - Scheduler
     - ``sqrd_scheduler``
     - tone admission, the cycle table, the recursion assertion
   * - Working register file
     - ``sqrd_regfile``
     - four columns for each of the two contexts, and the last-column register
   * - Lanes
     - ``sqrd_lane`` (two)
     - inner product terms, normalization, column update
   * - Selector
     - ``sqrd_select``
     - running norms, minimum-norm selection, pivot order per context
   * - Reciprocal square root
     - ``sqrd_rsqrt``
     - one unit shared by both contexts
   * - Norm updater
     - ``sqrd_norm_update``
     - sums the lane products, scales by the reciprocal, downdates the norms
   * - Egress
     - ``sqrd_egress``
     - R and the order in three records, Q read back from the store, output
       register and a queue of two beats

The two tones in flight use two contexts (0 and 1) of the register file, the
running norms and the reciprocal registers. The context of a tone is the
parity of the 32-cycle period in which it starts. Its bank in the store is the
parity of its slot, which is a separate count, so a skipped start never puts
two tones of one bank in flight together.

Algorithm
---------

Each tone runs four steps of modified Gram-Schmidt with sorted selection.
Columns stay in place in the register file, and the order is kept as the list
of pivots. At step i:

* The selector picks the remaining column with the smallest running norm. On
  equal norms the lowest column index wins.
* The reciprocal square root s of the pivot norm is formed. The diagonal entry
  is r_ii = n x s.
* For each other remaining column c, in rising index order (column slot j),
  the lanes form the inner product p = v^H c with the pivot v as it stands,
  before normalization.
* The norm updater scales it to r = p x s and subtracts the squared
  magnitude of r from the norm of c.
* The lanes normalize the pivot in place, q_i = v x s, and then update every
  other remaining column, c = c - r q_i.

Step 3 has no other column and only normalizes. Column i of Q is q_i, and row
i of R holds r_ii and the r of step i for the columns chosen later.

Number formats
--------------

Every value is two's complement unless it is a norm or a mantissa. The
reference model (``model/sqrd_model.py``) gives the arithmetic bit for bit and
the RTL matches it on every tone of ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Fraction bits
     - Note
   * - estimate entry (I, Q)
     - 12
     - 0
     - sign-extended to 14 bits at ingress
   * - working column entry
     - 14
     - 0
     - saturated at every update
   * - running norm
     - 26, unsigned
     - 0
     - starting norm exact, at most 2^25
   * - inner product
     - 27
     - 0
     - saturated after the sum of four rows
   * - reciprocal mantissa
     - 16, unsigned
     - 15
     - with a 4-bit exponent k, s = mantissa x 2^(k-27)
   * - R entry
     - 16
     - 2
     - saturated
   * - normalized entry (q)
     - 14
     - 12
     - saturated, kept in the store until egress
   * - detector Q entry
     - 12
     - 10
     - rounded from q
   * - detector R entry
     - 12
     - 0
     - R divided by 2^scale, rounded and saturated

Rounding is to nearest with halves rounded up (add half an LSB, then shift
right arithmetically). The operations are:

.. list-table::
   :header-rows: 1

   * - Operation
     - Definition
   * - inner product
     - sum over rows of conj(v) x c, each part saturated to 27 bits
   * - scaling
     - r = round(x x mantissa / 2^(25-k)) for x = p or x = n
   * - normalization
     - q = round(v x mantissa / 2^(15-k))
   * - column update
     - c = floor((c x 2^14 - r x q + 2^13) / 2^14), saturated to 14 bits
   * - norm downdate
     - n = n - floor((re(r)^2 + im(r)^2 + 8) / 16)
   * - Q output
     - round(q / 4), saturated
   * - R output
     - round(r / 2^(scale+2)), saturated to -2048 and 2047

Numeric rules
-------------

Three cases of rank-deficient or degenerate tones have fixed outcomes, and
each sets a flag of the tone (detector beat bits 251 to 249) and pulses the
matching ``sts_*`` output for one cycle at the event.

* A downdated norm that comes out below zero is clamped to zero
  (``norm_clamp``). Two equal full-scale columns, (-2048-2048j) in every entry,
  give a running norm near zero whose sign rests on rounding.
* The reciprocal square root of zero saturates to s = 1 (mantissa 2^15,
  exponent 12) (``rsqrt_sat``). The pivot's q is then the column itself,
  saturated, and its r_ii is zero.
* Equal norms go to the lowest column index (``norm_tie``). The flag is set
  when at least two remaining columns share the smallest norm.

Reciprocal square root
----------------------

The norm is shifted left by an even count 2k (k from 0 to 12) so that its top
set bit is bit 24 or 25. The normalized value x in [1, 4) then picks one of 64
linear segments: 32 on [1, 2) and 32 on [2, 4), with a 10-bit fraction f
inside the segment. The mantissa is base - round(slope x f / 1024). The
table holds the chord through the segment ends moved down by half its bow at
the midpoint, with points of 2^17 / sqrt(x) rounded to 16 bits. The package
(``rtl/sqrd_pkg.sv``) computes the table by constant functions, and the model
uses the same integer formula. The largest relative error is 1.1e-4.

The unit has five stages: the pair count, the shift, the table, the product
and the subtraction.

Unit latencies
--------------

Latencies count from the cycle in which the unit takes its operands to the
first cycle in which the result can be read.

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency
     - Stages
   * - selector
     - 2
     - six pairwise compares, then pick and tie
   * - reciprocal square root
     - 5 to the norm updater, 6 through the context register
     - pair count, shift, table, product, subtraction
   * - lane (normalization and update, into the register file)
     - 4
     - operands, partial products, sum with rounding, shift and saturation
   * - inner product (second half to product register)
     - 4
     - as the lane, then the sum of both lanes and both halves
   * - norm updater, scaling
     - 3
     - partial products, sum with rounding, shift and saturation
   * - norm updater, downdate
     - 5 from its input
     - scaling, squares, subtraction and clamp
   * - store read
     - 2 into the register file
     - macro read, register file write

The inner product waits one cycle in its register before the norm updater
takes it, because the updater's input cycles are fixed by the table.

Column store
------------

Each bank is two ``fakeram_256x64`` read and written together as a 128-bit
word. The store has 128 tone slots of four words. Tone t of the partition
takes slot t mod 128, the slot's bank is its parity, and word w of slot s is
at address 4 x (s / 2) + w in that bank. Ingress writes column w of H into
word w, and the scheduler later writes q of step w into the same word, since
the register file has taken H by then.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
   * - 111:0
     - four entries, row r in bits 28r+27 to 28r, I in the low 14 bits
   * - 113:112
     - column of H, or step of q
   * - 114
     - 0 for a column of H, 1 for q
   * - 116:115
     - ``scale`` of the tone
   * - 117
     - ``block_start``
   * - 118
     - ``block_end``
   * - 127:119
     - zero

The scheduler owns the port of a bank in the cycles of the table. Ingress
writes in any other cycle, and egress reads when neither uses the bank. Each
bank has 56 free cycles in every 64, against the 8 that ingress and egress
need for a tone.

Cycle table
-----------

Offsets count from the tone's first store read, which falls on phase 0 of the
period in which it starts. Tone n started in the current period, n-1 in the
period before (other context, other bank), n-2 two periods before (same
context and bank as n). Lane operations name the step and column slot, and
both lanes work on the same column: lane 0 takes the even row and lane 1 the
odd row of the pair. IP is an inner product, NM a normalization and UP an
update. The norm updater column gives its input cycle, and the running norm
column the cycle in which the downdated norm is written.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lanes
     - Selector
     - Reciprocal
     - Norm updater
     - Running norm
     - Store port
   * - 0
     - n-1: IP 1.1, rows 2-3
     -
     -
     - n-2: r33
     -
     - n: read word 0
   * - 1
     - n-2: NM 3, rows 0-1
     -
     -
     - n-1: r11
     -
     - n: read word 1
   * - 2
     - n-2: NM 3, rows 2-3
     -
     -
     -
     -
     - n: read word 2
   * - 3
     - n-1: NM 1, rows 0-1
     - n: step 0
     -
     - n-1: r 1.0
     -
     - n: read word 3
   * - 4
     - n-1: NM 1, rows 2-3
     -
     -
     -
     -
     -
   * - 5
     - n: IP 0.0, rows 0-1
     -
     - n: step 0
     - n-1: r 1.1
     -
     -
   * - 6
     - n: IP 0.0, rows 2-3
     -
     -
     -
     -
     - n-2: write q3
   * - 7
     - n-1: UP 1.0, rows 0-1
     -
     -
     -
     - n-1: step 1, slot 0
     -
   * - 8
     - n-1: UP 1.0, rows 2-3
     -
     -
     -
     -
     - n-1: write q1
   * - 9
     - n-1: UP 1.1, rows 0-1
     -
     -
     -
     - n-1: step 1, slot 1
     -
   * - 10
     - n-1: UP 1.1, rows 2-3
     -
     -
     - n: r00
     -
     -
   * - 11
     - n: IP 0.1, rows 0-1
     - n-1: step 2
     -
     - n: r 0.0
     -
     -
   * - 12
     - n: IP 0.1, rows 2-3
     -
     -
     -
     -
     -
   * - 13
     - n-1: IP 2.0, rows 0-1
     -
     - n-1: step 2
     -
     -
     -
   * - 14
     - n-1: IP 2.0, rows 2-3
     -
     -
     -
     -
     -
   * - 15
     - n: IP 0.2, rows 0-1
     -
     -
     -
     - n: step 0, slot 0
     -
   * - 16
     - n: IP 0.2, rows 2-3
     -
     -
     -
     -
     -
   * - 17
     - n: NM 0, rows 0-1
     -
     -
     - n: r 0.1
     -
     -
   * - 18
     - n: NM 0, rows 2-3
     -
     -
     - n-1: r22
     -
     -
   * - 19
     - n-1: NM 2, rows 0-1
     -
     -
     - n-1: r 2.0
     -
     -
   * - 20
     - n-1: NM 2, rows 2-3
     -
     -
     -
     -
     -
   * - 21
     - n: UP 0.0, rows 0-1
     -
     -
     - n: r 0.2
     - n: step 0, slot 1
     -
   * - 22
     - n: UP 0.0, rows 2-3
     -
     -
     -
     -
     - n: write q0
   * - 23
     - n: UP 0.1, rows 0-1
     -
     -
     -
     - n-1: step 2, slot 0
     -
   * - 24
     - n: UP 0.1, rows 2-3
     -
     -
     -
     -
     - n-1: write q2
   * - 25
     - n: UP 0.2, rows 0-1
     - n-1: step 3
     -
     -
     - n: step 0, slot 2
     -
   * - 26
     - n: UP 0.2, rows 2-3
     - n: step 1
     -
     -
     -
     -
   * - 27
     - n-1: UP 2.0, rows 0-1
     -
     - n-1: step 3
     -
     -
     -
   * - 28
     - n-1: UP 2.0, rows 2-3
     -
     - n: step 1
     -
     -
     -
   * - 29
     - n: IP 1.0, rows 0-1
     -
     -
     -
     -
     -
   * - 30
     - n: IP 1.0, rows 2-3
     -
     -
     -
     -
     -
   * - 31
     - n: IP 1.1, rows 0-1
     -
     -
     -
     -
     -

Per tone, the events fall at these offsets:

.. list-table::
   :header-rows: 1

   * - Step
     - Selection
     - Inner products
     - Normalization
     - Updates
     - Write-back of q
   * - 0
     - 3
     - 5, 11, 15
     - 17
     - 21, 23, 25
     - 22
   * - 1
     - 26
     - 29, 31
     - 35
     - 39, 41
     - 40
   * - 2
     - 43
     - 45
     - 51
     - 59
     - 56
   * - 3
     - 57
     -
     - 65
     -
     - 70

The four columns are read at offsets 0 to 3 and are in the register file from
offset 5. Each operation above takes two cycles on both lanes, one for each
row pair, so the 16 operations of a tone fill 32 lane cycles. The table fills
every phase exactly once, so the lanes are busy in every cycle of steady
state.

A straight chain of one tone (selection, reciprocal, inner products, scaling,
update, next inner products) needs about 68 cycles, more than the 64 that two
interleaved tones allow. We overlap the end of tone n-2 with the start of tone
n in the same context:

* The update of step 2 writes the last column into the last-column register
  instead of the register file, and the normalization of step 3 and the
  write-back of q3 use that register. The register file of the context is free
  after offset 60, and tone n's loads write it from offset 65 (phase 1) of tone
  n-2.
* Tone n's starting norms replace the running norms at its phase 0, after the
  last selection of n-2 (offset 57).
* The last-column register is held from offset 62 to 70, so one register
  serves both contexts.

The recursion, from the first norm downdate of a step to the next selection,
is 12, 5 and 3 cycles for steps 0 to 2 by the table. The RTL asserts that no
norm update of a context waits more than 16 cycles for the next selection of
that context (``recursion_bound`` in ``sqrd_scheduler``). The assertion is
armed by the first reset, because the state before it is random in a
simulation with random initial values. A run with the bound
set to 12 fails the assertion and a run with 13 passes, so the longest wait in
the RTL is 13 cycles, counted from the cycle of the norm write to the cycle in
which the selection result is valid.

The cycle model (``model/sqrd_schedule.py``) holds the same table, checks the
resources, dependencies, overlaps and the recursion, and runs a stream of
1,024 tones at 8 and at 512 tones per block. It exits non-zero on any
violation.

Tone admission and flow control
-------------------------------

A tone starts at phase 0 when ingress holds it complete (all four words
written and its norms in the waiting register of its bank) and its egress
record is free. The three records are used in turn. A record is taken at the
start and freed when egress has pushed beat 2 into the output queue, so a
detector stream that stops only delays starts. A start that finds no tone
leaves its half of the table idle.

Ingress takes a beat into an input register and moves it to the beat
register, which writes its two columns in two cycles when the port is free.
``in_ready`` is a flop that is low for one cycle after each beat taken, so the
partition takes a beat every second cycle while the beat register keeps pace.
The squares of a column are registered in the cycle of its write and summed
in the next. Beat 0 of a tone waits in the beat register while the waiting
register of its bank still holds the tone before it, because its norms go to
that register. The scatter bus stalls behind a partition that is not ready,
so a slow ingress would hold up all eight partitions.

Egress takes the records in turn. For a finished tone it reads words 0 and 1,
pushes beat 0, reads words 2 and 3, pushes beat 1, then forms beat 2 from the
record and frees it. Beats go into the output register or, when it is full,
into a queue of two entries behind it. Egress reads the second word of a beat
only when the three places will have room for the beat. They hold a whole
tone, so a record is freed at once even when the gather serves the partition
only once every 32 cycles, and the next start is not held up. The header bits
come from the tag of word 0 and from the record's flags.

With tones offered back to back and ``out_ready`` high, the partition takes a
tone and sends one every 32 cycles. A tone spends 72 cycles in the table. The
input register, the wait for its phase 0 start and the four store reads of
egress come on top.

Port timing
-----------

No input port reaches an output port through logic. Every output is driven
straight from a flop, so the 450 ps that the project's port budgets leave
outside on each side never add up on one path.

.. list-table::
   :header-rows: 1

   * - Output
     - Register
     - Next value from
   * - ``in_ready``
     - ``u_ingress.in_ready``
     - ``core_rst_n``, ``in_valid``, the input and beat registers
   * - ``out_valid``
     - ``u_egress.out_valid``
     - ``core_rst_n``, ``out_ready``, the beat count
   * - ``out_data``
     - ``u_egress.out_data``
     - the queue and the beat being formed, selected by ``out_ready``
   * - ``sts_*``
     - ``sts_*`` in ``sqrd_engine``
     - internal state only

Inputs go to flops only. ``in_data`` feeds the input register alone. Every
register behind ``out_ready`` has its next value formed for both outcomes of
the handshake, so the port drives only the last select of each.

Core reset
----------

``core_rst_n`` comes from a flop in the top and is synchronous. Inside the
partition it drives one register (``reset_n``), and every unit resets from
that register, so the port is never on a long path. Only ``in_ready`` and
``out_valid`` take the port directly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Effect
   * - first edge at which ``core_rst_n`` is low
     - ``in_ready``, ``out_valid`` and ``reset_n`` fall
   * - next edge
     - the units are cleared
   * - first edge at which ``core_rst_n`` is high again
     - ``in_ready`` and ``reset_n`` rise, the units are cleared a last time
   * - next edge
     - the first beat can be taken

In the first cycle of the reset ``in_ready`` and ``out_valid`` may still be
high, and a transfer in that cycle would be taken and then dropped with the
rest. This is safe because the top resets the scatter and gather stages of a
column one cycle before its partitions, so neither side offers a transfer
then. The units are cleared one edge after the port is sampled low, whatever
the port does next, so a reset of one cycle clears the partition. The top
gives every partition at least 7 cycles.

The reset clears the cycle phase, the tone history, the slot and record
counters, both waiting registers, the input and beat registers, every valid
bit of the pipelines, the egress state and the output queue, so every tone in
the partition is dropped. Data registers, the running norms and the store
keep their contents and are written before they are read again. The first
tone after the reset goes to slot 0 and record 0 and starts at the first
phase 0 after ingress holds it.

Clock gating and scan
---------------------

The two large register banks with a natural load enable sit behind
``sqrd_clock_gate`` cells, with the test enable on ``scan_en``:

* the register file, one gate for each context, column and row pair (16),
  and one for each half of the last-column register (2);
* the egress records, one gate each (3).

``scan_out`` is tied low in the RTL. The four chains are stitched after
placement.

Reads by index
--------------

Every array read is defined for every value of its index, so the RTL carries
no unknown value into the equivalence check. A three-entry array read by a
two-bit index gives a fixed value for index 3. The reachable indexes behave
as before.

.. list-table::
   :header-rows: 1

   * - Array
     - Index 3 reads
   * - tone history by age (``sqrd_scheduler``)
     - an idle tone
   * - record busy bits (``sqrd_scheduler``)
     - taken
   * - records at the egress pointer (``sqrd_egress``)
     - record 2
   * - coefficients and column lists by lane step and slot (``sqrd_engine``)
     - entry 0

The register file picks the row pair of a lane operand with constant row
indexes under ``read_half``, because synthesis reports an index computed from
``read_half`` as a possible read past the end.
