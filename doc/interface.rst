Interface
=========

The block takes 4x4 complex channel estimates for each tone, decomposes them as
H P = Q R with sorted modified Gram-Schmidt, and returns Q, R and the column
order P. Estimates arrive in the estimator's clock (``est_clk``), are crossed
into ``core_clk`` and spread over eight partitions, and the results leave in
tone order on the detector stream.

Both streams use valid/ready handshakes. A beat is transferred on a rising
clock edge where valid and ready are both high. Once valid is high, it stays
high and the data stays unchanged until the beat is transferred. Valid never
waits for ready. Both sides of the block keep these rules, and the block
expects the estimator to keep them too.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - core clock, 1.1 GHz (0.909 ns)
   * - ``est_clk``
     - in
     -
     - estimator clock, 900 MHz (1.111 ns), asynchronous to ``core_clk``.
       The flush and the reset figures are sized for that rate, and other
       rates are not supported in functional mode.
   * - ``core_rst_n``
     - in
     - none
     - core reset, active low, asynchronous
   * - ``est_rst_n``
     - in
     - none
     - estimator reset, active low, asynchronous
   * - ``est_valid``
     - in
     - ``est_clk``
     - estimate stream valid
   * - ``est_ready``
     - out
     - ``est_clk``
     - estimate stream ready
   * - ``est_data[255:0]``
     - in
     - ``est_clk``
     - estimate or configuration beat
   * - ``det_valid``
     - out
     - ``core_clk``
     - detector stream valid
   * - ``det_ready``
     - in
     - ``core_clk``
     - detector stream ready
   * - ``det_data[255:0]``
     - out
     - ``core_clk``
     - result beat
   * - ``sts_orphan_beat``
     - out
     - ``core_clk``
     - pulse: an estimate beat was dropped because its tone was incomplete
   * - ``sts_bad_packet``
     - out
     - ``core_clk``
     - pulse: a beat of unknown type, or a configuration packet with an
       illegal value, was dropped
   * - ``sts_block_error``
     - out
     - ``core_clk``
     - pulse: a block started early or ran past its length
   * - ``sts_resync``
     - out
     - ``core_clk``
     - level: the parser discards estimates until the next block start;
       falls two cycles after the parser takes the beat 0 that ends resync
   * - ``sts_norm_clamp``
     - out
     - ``core_clk``
     - pulse: a partition clamped an updated norm to zero (release 1.0;
       low in release 1.1)
   * - ``sts_rsqrt_sat``
     - out
     - ``core_clk``
     - pulse: a partition took the reciprocal square root of zero
   * - ``sts_norm_tie``
     - out
     - ``core_clk``
     - pulse: a partition chose between equal norms
   * - ``sts_busy``
     - out
     - ``core_clk``
     - level: a tone, or a beat 0 waiting for its beat 1, is held anywhere
       between the parser and the output (five cycles behind, section
       Release 1.2)
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[35:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[35:0]``
     - out
     -
     - scan chain outputs

The status pulses are one ``core_clk`` cycle long for each event. Two
partitions that flag in the same cycle give one pulse, and events in
consecutive cycles give one longer pulse. The parser's pulses come one cycle
after the beat is taken, and a partition's five cycles after the partition
flags it. ``sts_rsqrt_sat`` and ``sts_norm_tie`` may pulse in the first 8
cycles after ``core_rst_n`` falls, for the dropped tones or, at power-up,
from the random state.

Scan chain 4p + c is chain c of partition p (``u_engine0`` to
``u_engine7``, c = 0 to 3). Chain 32 holds the top's ``est_clk`` flops and
chains 33 to 35 its ``core_clk`` flops. No chain holds more than 1,644 flops.
Releases 1.0 to 1.3 had six chains (``scan_in[5:0]``, ``scan_out[5:0]``), of
which chains 0 to 3 ran through all eight partitions.

Estimate beat
-------------

Every beat on ``est_data`` carries a type in its top four bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:252
     - type: 1 estimate, 2 configuration; any other value is dropped and
       pulses ``sts_bad_packet``

A tone is two estimate beats, beat 0 and then beat 1. Beat 0 holds columns 0
and 1 of H, beat 1 holds columns 2 and 3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 251
     - ``first``: 1 on beat 0, 0 on beat 1
   * - 250
     - ``block_start``: on beat 0, 1 when this tone is the first of a block;
       ignored on beat 1
   * - 249:192
     - reserved, ignored
   * - 191:96
     - column 2b+1 of H (b is the beat number)
   * - 95:0
     - column 2b of H

A column holds rows 0 to 3, row r in bits 24r+23 to 24r. In each 24-bit entry,
bits 11:0 are the real part (I) and bits 23:12 the imaginary part (Q), both
signed 12-bit two's complement.

A configuration beat sets the output scaling and the block length.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 251:19
     - reserved, ignored
   * - 18:16
     - ``scale``: R is divided by 2^scale at the output; 0 to 3 are legal
   * - 15:10
     - reserved, ignored
   * - 9:0
     - ``tones``: tones per block, 1 to 512 are legal

A configuration beat with an illegal field is dropped whole and pulses
``sts_bad_packet``. A legal one is held as pending, and takes effect at the
first block that starts after it. A later legal one replaces it. After a core
reset the configuration is ``scale`` 2 and ``tones`` 512.

Blocks and framing
------------------

The parser counts the tones of each block. A tone whose ``block_start`` is 1
starts a block. A tone whose ``block_start`` is 0 continues the block, unless
the block already has ``tones`` tones, in which case it starts a new block and
``sts_block_error`` pulses. A tone with ``block_start`` 1 that arrives before
the block is full starts the new block all the same and pulses
``sts_block_error``. The last tone of a block is the one that fills it, so an
early block start leaves the previous block without an end mark.

Any count from 1 to 512 is legal. A block does not have to be a multiple of
eight tones, because the scatter and gather pointers run on across block
boundaries.

A beat 1 that does not follow a beat 0 is dropped and pulses
``sts_orphan_beat``. A beat 0 that follows a held beat 0 replaces it, and the
held one is dropped with a pulse of ``sts_orphan_beat``. A configuration beat
between the two beats of a tone is taken, and the held beat 0 is kept. The
block state changes when a tone's beat 1 is taken, so such a configuration
applies to that tone's block if the tone starts one.

A tone that starts a block by overrun is treated like one with
``block_start`` 1: its detector beats carry ``block_start`` and a pending
configuration takes effect with it. A beat of unknown type pulses
``sts_bad_packet`` whether or not a beat 0 is held, and the held beat 0 is
kept. A beat 0 without ``block_start`` that replaces a held beat 0 right after
resync ends is taken, starts a block and pulses ``sts_block_error``.

After either reset the parser is in resync. It discards estimate beats, with
``sts_resync`` high, until a beat 0 with ``block_start`` 1 arrives, and that
tone starts a block. Configuration beats are taken during resync. Beats
discarded in resync give no ``sts_orphan_beat`` pulse.

Detector beat
-------------

Each tone gives three beats on ``det_data``, always in the order 0, 1, 2 and
in tone order. Beats of different tones never interleave.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:254
     - beat number: 0, 1 or 2
   * - 253
     - ``block_start``: the tone is the first of its block
   * - 252
     - ``block_end``: the tone is the last of its block
   * - 251
     - ``norm_clamp``: an updated norm of this tone was clamped to zero
       (release 1.0; always 0 in release 1.1)
   * - 250
     - ``rsqrt_sat``: this tone took the reciprocal square root of zero
   * - 249
     - ``norm_tie``: a selection of this tone chose between equal norms
   * - 248:200
     - zero
   * - 199:0
     - payload

The header bits 253:249 are the same on all three beats of a tone.

Beats 0 and 1 carry the columns of Q in the layout of an estimate beat: beat 0
holds q0 in bits 95:0 and q1 in bits 191:96, beat 1 holds q2 and q3. Q entries
are signed 12-bit with ten fraction bits (1.0 is 1024). Bits 199:192 are zero.

Beat 2 carries R and the order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0, 23:12, 35:24, 47:36
     - r00, r11, r22, r33 (real, not negative)
   * - 71:48, 95:72, 119:96
     - r01, r02, r03 (complex, I in the low 12 bits)
   * - 143:120, 167:144, 191:168
     - r12, r13, r23
   * - 193:192, 195:194, 197:196, 199:198
     - p0, p1, p2, p3: the column of H chosen at step 0, 1, 2 and 3

Column i of Q and row i of R belong to step i, so H[:, p_j] equals the sum over
i of q_i r_ij. R entries are signed 12-bit in units of the input LSB divided
by 2^scale, rounded and saturated to -2048 and 2047. The arithmetic is defined
bit for bit by the reference model (model/sqrd_model.py), whose formats are
given in the plan.

Latency and throughput
----------------------

Each partition starts a tone every 32 ``core_clk`` cycles and works on three
tones at once, one in each of three contexts, so the eight partitions
together finish one tone every 4 cycles. At 1.1 GHz that is 275 M
decompositions per second. A tone spends 95 cycles in its partition. The
estimate stream can offer a tone every two ``est_clk`` cycles (450 M tones
per second), so a stream of back-to-back tones fills the FIFO and
``est_ready`` falls while the partitions set the rate.

The figures of this section come from the testbench on the RTL of release
1.4, whose arithmetic is the model's ``norms="exact"`` (run
bench_latency_1_4). They are those of releases 1.1 to 1.3, which have the
same schedule. Release 1.0's are given in the release notes.

The testbench measures the rate over output tones 64 to 576 of a
back-to-back stream with ``det_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Run
     - Stream
     - Cycles per tone per partition
     - Decompositions per us
   * - ``workload``
     - 700 tones, 512 a block, scale 0
     - 32
     - 275.0
   * - ``block8``
     - 640 tones, 8 a block, scale 3
     - 32
     - 275.0

Latency is taken from the ``est_clk`` edge at which beat 0 of a tone is
transferred (``est_valid`` and ``est_ready`` high) to the ``core_clk`` edge at
which beat 0 of its result is transferred (``det_valid`` and ``det_ready``
high). It is also taken to the first ``core_clk`` edge at which ``det_valid``
is high with that beat, which leaves out the wait for ``det_ready``. The two
clocks are asynchronous, so the times are given in ns and also rounded to
whole ``core_clk`` cycles of 0.909 ns. Every tone of each run is counted.

.. list-table::
   :header-rows: 1

   * - Run
     - ``det_ready``
     - Measured to
     - Tones
     - Least
     - Median
     - Most
   * - ``workload``
     - high
     - transfer (same as first valid)
     - 701
     - 141 (128.2 ns)
     - 217 (197.5 ns)
     - 220 (199.8 ns)
   * - ``block8``
     - high
     - transfer (same as first valid)
     - 640
     - 133 (121.1 ns)
     - 221 (200.6 ns)
     - 230 (208.9 ns)
   * - ``backpressure``
     - low in 48% of cycles
     - transfer
     - 701
     - 139 (126.2 ns)
     - 368 (334.7 ns)
     - 675 (613.5 ns)
   * - ``backpressure``
     - low in 48% of cycles
     - first valid
     - 701
     - 138 (125.3 ns)
     - 368 (334.3 ns)
     - 675 (613.5 ns)

The least figures belong to the first tones of each run, which pass through
an otherwise empty block. Such a tone waits for the next 32-cycle slot of its
partition, so its latency varies by up to 31 cycles with the phase at which
it arrives. Later tones of a back-to-back stream also wait behind the tones
held ahead of them in the FIFO, the scatter and the partitions.

In the ``backpressure`` run the detector drives ``det_ready`` low in each
cycle with a probability of 30%, and in addition starts a stall of 20 to 300
cycles with a probability of 0.3% per cycle. The stream is that of
``workload``. With the bench's fixed seed this gives 7 long stalls and
``det_ready`` low in 2,240 of 4,627 cycles. A stall backs up the partitions,
the scatter and the FIFO, so the latency measured to the first valid cycle
grows nearly as much as the latency to the transfer. The figures of this run
depend on the stall pattern and are not a bound.

With back-to-back tones and ``det_ready`` held high, beat 0 of every tone
must be valid on ``det_data`` at most 248 ``core_clk`` cycles (225.4 ns) after
its beat 0 was transferred on the estimate stream. The slowest tone of the
runs above takes 230 cycles, 18 below the limit.

Accuracy
--------

This section describes release 1.0, whose arithmetic is the model's default
(``norms="downdate"``). Release 1.1 is given in its own section below. Q and
R match the reference model bit for bit, so their accuracy is that of the
model's arithmetic. We measure it against a double-precision sorted QR of
the same tone with ``python3 model/accuracy.py --scale 2``, which draws the
uniform tones with seed 1 and the near-dependent tones with seed 2 and runs in
about 25 s on one thread. Q is read from the detector beats as the entry
divided by 1024, and R as the entry times 2^scale, in units of the input LSB.
The three measures of a tone are:

* orthogonality, the largest magnitude of an entry of ``Q^H Q - I``
* residual, ``||H P - Q R||_F / ||H||_F``
* diagonal error, the largest over i of ``|r_ii - r'_ii| / r'_ii``, where r' is
  the double-precision R of H P with the model's order P

The tones are 20,000 estimates whose I and Q parts are uniform over the signed
12-bit range. Few of them are ill-conditioned, so every bin from a condition
number of 100 up is filled to 2,000 tones with near-dependent tones. In such a
tone one column is a random combination of the other three (weights of total
magnitude 0.3 to 0.7) plus complex Gaussian noise of 0.001 to 300 LSB, rounded
and clipped to 12 bits. Singular tones are drawn again. The condition number
is the ratio of the largest to the smallest singular value of H.

The reference selects by the same rule as the block (least remaining norm,
lowest index on a tie) from exact remaining norms. It picks the model's order
on all but 4 of the 25,912 tones.

Q does not depend on the scale.

.. list-table:: Orthogonality of Q
   :header-rows: 1

   * - Condition number
     - Uniform tones
     - Near-dependent tones
     - Median
     - 99th percentile
     - Worst
   * - below 10
     - 14,377
     - 0
     - 1.3e-3
     - 5.6e-3
     - 0.019
   * - 10 to 100
     - 5,535
     - 0
     - 4.1e-3
     - 0.16
     - 1.5
   * - 100 to 1e3
     - 87
     - 1,913
     - 0.26
     - 31
     - 31
   * - 1e3 to 1e4
     - 1
     - 1,999
     - 18
     - 31
     - 31
   * - above 1e4
     - 0
     - 2,000
     - 11
     - 31
     - 31
   * - all uniform tones
     - 20,000
     -
     - 1.5e-3
     - 0.097
     - 31

.. list-table:: Residual and diagonal error at scale 2
   :header-rows: 1

   * - Condition number
     - Residual, median
     - 99th percentile
     - Worst
     - Diagonal error, median
     - 99th percentile
     - Worst
   * - below 10
     - 1.1e-3
     - 1.5e-3
     - 1.8e-3
     - 7.5e-4
     - 3.2e-3
     - 8.0e-3
   * - 10 to 100
     - 1.1e-3
     - 1.5e-3
     - 1.8e-3
     - 2.3e-3
     - 0.078
     - 0.36
   * - 100 to 1e3
     - 1.3e-3
     - 0.037
     - 0.29
     - 0.12
     - 1.2
     - 2.3
   * - 1e3 to 1e4
     - 1.7e-3
     - 0.030
     - 1.1
     - 1.0
     - 24
     - 41
   * - above 1e4
     - 1.4e-3
     - 0.028
     - 10.5
     - 1.0
     - 123
     - 821
   * - all uniform tones
     - 1.1e-3
     - 1.5e-3
     - 0.035
     - 8.6e-4
     - 0.048
     - 4.5

Scale 2 is the reset default and the least scale at which a full-scale
estimate keeps R in range, because in exact arithmetic ``|r_ij|`` is at most the
norm of column j, 2048 x sqrt(8) = 5,793 LSB. At scale 0, which the throughput
workload of the testbench uses, r_00 saturates whenever the shortest column of
H is longer than 2,047 LSB, which is the case for most full-scale tones. Over
the uniform tones the residual then has a median of 0.20 and the diagonal
error one of 0.30 (``--scale 0``).

The loss on ill-conditioned tones comes from the running norms. Every step
subtracts ``|r|^2`` from the norm of each remaining column, and the norm is
never computed again from the column, which is updated separately and rounded
to 14-bit integers. At the last pivot the running norm and the squared norm of
the working column differ by a median of 3,000 LSB^2 over the uniform tones,
whose last norms are a few 10^6 LSB^2. Above a condition number of about 100
the last pivot's true norm comes down towards that difference (the median
r_33^2 is 27,000 LSB^2 between 100 and 1e3 and 109 LSB^2 between 1e3 and 1e4),
and the reciprocal square root is taken of a wrong norm:

* A downdate below zero is clamped, and the tone carries ``norm_clamp`` and
  ``rsqrt_sat``. The pivot's q is then the working column itself, saturated
  to about 2 in every part, so ``|q|^2`` is close to 32 and the orthogonality
  31. Of the 20,000 uniform tones, 13 end this way, all of them above a
  condition number of 100.
* A downdated norm that stays above zero but is wrong gives q the wrong
  length, and no flag is set. In one tone (condition number 2.1e5) a running
  norm of 8,831 meets a working column of squared norm 5, so ``|q_3|^2`` is
  0.001 and r_33 is 96 LSB at the detector against 0.12 LSB in double
  precision.
* A clamped pivot is scaled by s = 1, so its r entries are the raw inner
  products. They saturate at 8191.75 and drive the columns after them to the
  14-bit limit, which gives the worst residuals (about 10).

Of all 25,912 tones, 5,873 have an orthogonality above 0.05, and in 5,863 of
them the largest entry of Q^H Q - I lies on the diagonal, so q has the wrong
length rather than the wrong direction. The tone below shows the first case.
It is printed by the command above as its worst tone, with estimate beats
``f3e9d71f5bff66077dfb0f2a43f27deb5aaecc628455b26f`` and
``f88fe870284afe57ff6ac2220770410c544ad02de6d65142`` (condition number
2,300). At step 2 the running norm of column 0 is 3,670,368 and ``|r|^2`` is
3,671,102, so the norm is clamped, although the working column still has a
squared norm of 954.

.. list-table:: Steps of a tone with a clamped norm
   :header-rows: 1

   * - Step
     - Pivot
     - Running norm
     - Squared norm of the working column
     - r_ii^2 in double precision
     - ``|q_i|^2``
   * - 0
     - 2
     - 2,687,572
     - 2,687,572
     - 2,687,572
     - 1.000
   * - 1
     - 3
     - 198,435
     - 198,306
     - 198,629
     - 0.999
   * - 2
     - 1
     - 1,872,321
     - 1,871,755
     - 1,867,775
     - 1.000
   * - 3
     - 0
     - 0
     - 954
     - 758
     - 32.0

Resets
------

Each reset is asserted by driving its pin low for at least 8 cycles of its own
clock. It may start and end at any time relative to either clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset alone
     - Estimator reset alone
   * - beats in the crossing FIFO
     - dropped
     - dropped
   * - beat 0 held by the parser
     - dropped
     - dropped
   * - parser block count
     - cleared, resync
     - cleared, resync
   * - configuration, active and pending
     - set to scale 2, tones 512, nothing pending
     - kept
   * - tones in the partitions
     - dropped
     - finish and are sent
   * - scatter and gather pointers
     - cleared to partition 0
     - kept
   * - a detector tone partly sent
     - the rest is dropped
     - finishes

``est_ready`` falls at most 4 ``est_clk`` cycles after either reset pin
falls, stays low while either reset is asserted inside the block and while the
FIFO flush is crossing between the clocks, and rises at most 16 ``est_clk``
cycles after the later of the two resets ends. Beats taken after a reset pin
falls and before ``est_ready`` falls count as beats in the FIFO.
``det_valid`` falls at most 4 ``core_clk`` cycles after ``core_rst_n`` falls
and stays low while the core reset is asserted inside the block. No port
takes a beat while the logic behind it is in reset.

An estimator reset drops the beats that are in the FIFO when the flush
reaches the core side. Beats that the core side has already read are parsed as
usual, and a tone whose beat 0 has left the parser always finishes.

Ordering where requests meet
----------------------------

* A configuration beat while tones are in flight: tones already parsed keep
  the configuration of their block. The new one applies from the next block
  start.
* ``est_valid`` during a reset or a flush: ``est_ready`` is low, so the beat
  waits and is taken after the flush, then parsed under resync.
* ``det_ready`` low with every partition full: the partitions stop taking
  tones, the scatter and the FIFO fill, and ``est_ready`` falls. Nothing is
  dropped.
* A beat 1 without a beat 0: dropped with ``sts_orphan_beat``.
* Two status events of one kind in one cycle: one pulse.

Partition ports
---------------

Each ``sqrd_engine`` has the ports below. All are timed by ``core_clk``. Its
input and output beats follow the same handshake rules as the top's streams.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - reset, active low, synchronous to ``core_clk`` (from the top's reset
       pipeline)
   * - ``in_valid``, ``in_ready``
     - in, out
     - handshake of the tone input from the scatter
   * - ``in_data[196:0]``
     - in
     - one estimate beat of a tone (below)
   * - ``out_valid``, ``out_ready``
     - out, in
     - handshake of the result output to the gather
   * - ``out_data[206:0]``
     - out
     - one result beat: bits 199:0 are the payload of a detector beat, bits
       206:200 its bits 255:249
   * - ``sts_norm_clamp``, ``sts_rsqrt_sat``, ``sts_norm_tie``
     - out
     - one-cycle pulses at the event
   * - ``sts_busy``
     - out
     - level: the partition holds a tone or a beat 0 (two cycles behind,
       section Release 1.2)
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains

The input beat of a partition:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 191:0
     - two columns of H, as in bits 191:0 of the estimate beat
   * - 192
     - ``first``: 1 on beat 0 of the tone, 0 on beat 1
   * - 193
     - ``block_start`` of the tone (on both beats)
   * - 194
     - ``block_end`` of the tone (on both beats)
   * - 196:195
     - ``scale`` of the tone's block (on both beats)

The scatter sends both beats of a tone to the same partition, beat 0 first,
and sends tone t of the stream (counted since the last core reset) to
partition t mod 8. A partition returns its tones in the order it took them,
three beats each.

The scatter stops behind a partition that is not ready, and the gather takes
the partitions strictly in turn. To keep the block at full rate, a partition
must take an input beat at least every second cycle while it has room, and
its output buffer must hold a whole tone (three beats). Every output of the
partition is driven from a flop, with no logic path from an input port,
because each side of a partition port has only half of the cycle.

Release 1.1
-----------

Release 1.1 changes the partition's norms, its schedule and the latency. Q, R
and the flags match the reference model with ``norms="exact"`` bit for bit
(``decompose(h, norms="exact")``; the vectors are written by
``python3 model/gen_vectors.py --norms exact``). Every norm is the squared
norm of the column's working entries at that step, saturated to 26 bits:
selection, the reciprocal square root and r_ii all use it, and no norm is
downdated. The other arithmetic is that of release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - ``norm_clamp`` (bit 251, ``out_data[202]``, ``sts_norm_clamp``)
     - always 0, because a norm taken from a column cannot be negative
   * - ``rsqrt_sat``
     - the pivot's working column is zero in every entry, either in the
       estimate or after the updates of earlier steps; q is then zero and
       r_ii and the pivot's row of R are zero
   * - ``norm_tie``
     - at least two remaining columns share the smallest squared norm of
       their working entries

Each partition now works on three tones at once instead of two, and a tone
spends 95 cycles in it instead of 72. With ``det_ready`` held high every
latency figure is 23 to 24 cycles longer than in release 1.0, and the
throughput is unchanged. The schedule,
the latency figures and the limit are given in section Latency and
throughput.

The accuracy is measured as for release 1.0, with
``python3 model/accuracy.py --scale 2 --norms exact --against reference``.
No tone of either set clamps a norm, and every 99th percentile and worst
figure lies within twice that of ``reference``, which differs from release
1.0 only in taking each pivot norm exactly from its working column
(runs/accuracy_variants.rst).

.. list-table:: Release 1.1 at scale 2
   :header-rows: 1

   * - Condition number
     - Orthogonality, median
     - 99th percentile
     - Worst
     - Residual, 99th percentile
     - Worst
     - Diagonal error, 99th percentile
     - Worst
   * - below 10
     - 1.2e-3
     - 2.0e-3
     - 3.4e-3
     - 1.5e-3
     - 1.9e-3
     - 2.1e-3
     - 4.4e-3
   * - 10 to 100
     - 1.6e-3
     - 7.9e-3
     - 0.020
     - 1.5e-3
     - 1.8e-3
     - 9.4e-3
     - 0.025
   * - 100 to 1e3
     - 0.012
     - 0.068
     - 0.10
     - 1.6e-3
     - 2.0e-3
     - 0.062
     - 0.15
   * - 1e3 to 1e4
     - 0.18
     - 0.67
     - 0.79
     - 1.7e-3
     - 2.0e-3
     - 0.88
     - 2.0
   * - above 1e4
     - 0.47
     - 0.94
     - 1.00
     - 1.7e-3
     - 1.8e-3
     - 10
     - 41
   * - all uniform tones
     - 1.2e-3
     - 6.2e-3
     - 0.11
     - 1.5e-3
     - 1.9e-3
     - 6.2e-3
     - 0.061

The largest entry of ``Q^H Q - I`` falls from 31 to 1.0, and on the uniform
tones from 31 to 0.11. What remains on ill-conditioned tones comes from the
14-bit integer working columns. In the worst tone (near-dependent tone 890)
the last working column rounds to zero (r_33^2 is 1.7 LSB^2 in double
precision), so q_3 is zero and ``rsqrt_sat`` is set. The example tone of the
Accuracy section takes the order 2, 3, 1, 0 with no flag and diagonal entries
6,558, 1,781, 5,470 and 116 (in R's format, 2 fraction bits), where release
1.0 clamped at step 2.


Release 1.2
-----------

Release 1.2 changes only ``sts_busy``, which now stays high over the whole
passage of a tone. Q, R, the flags, the schedule and the latency are those of
release 1.1. In releases 1.0 and 1.1 a partition's ``sts_busy`` fell for one
cycle while a lone tone moved from its beat register to its waiting register,
and it was low while a beat 0 whose columns were written waited for its
beat 1.

We count cycles of ``core_clk`` and call a cycle that ends with
``in_valid`` and ``in_ready`` (or ``out_valid`` and ``out_ready``) high a
transfer. A partition holds a tone from the cycle after the transfer of its
beat 0 to the cycle of the transfer of its last result beat. Its
``sts_busy`` is that state registered twice:

.. list-table::
   :header-rows: 1

   * - Case
     - ``sts_busy`` of a partition
   * - beat 0 of a tone transferred in cycle n
     - high from cycle n + 2
   * - beat 0 written, beat 1 not yet taken
     - high
   * - beat register, waiting register, contexts, egress record, output
       register and queue
     - high in every cycle, and across every hand-over between them
   * - last result beat transferred in cycle m, no other tone or beat 0 held
     - high up to cycle m + 1, low from cycle m + 2
   * - ``core_rst_n`` low in cycle r
     - low from cycle r + 2 while the reset lasts, and after it until the
       next beat 0 (the held tones are dropped)

The top's ``sts_busy`` is the OR of its sources, each delayed to five
cycles: in cycle k + 5 it shows whether in cycle k the parser held a beat 0
or had an output, a scatter or gather stage held a beat, or a partition's
``sts_busy`` was high. A tone's beat 0 transferred on ``est_*`` reaches the
parser through the crossing's two synchronizer stages and the FIFO head, so
the parser holds it from the fourth rising edge of ``core_clk`` after the
``est_clk`` edge of the transfer, and ``sts_busy`` is high from the ninth
(exactly then if the block was idle; a ``core_clk`` edge at the same instant
as the ``est_clk`` edge does not count). If beats wait ahead of it in the
FIFO, the parser holds a tone and ``sts_busy`` is already high. The tone is
then shown without a gap until five cycles after its last detector beat is
transferred, as long as ``core_rst_n`` stays high.
Once the block is empty, ``sts_busy`` falls at most seven cycles after the
last detector beat. The
column chain is cleared by the core reset, so ``sts_busy`` is low from at most
8 cycles after ``core_rst_n`` falls until the next tone is parsed. An
estimator reset alone clears only what the parser holds, and tones in the
partitions finish and keep ``sts_busy`` high until they are sent.
