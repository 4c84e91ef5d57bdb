Top level
=========

The top (``sqrd_top``) crosses the estimate stream into ``core_clk``, frames
it into tones, scatters the tones over the eight partitions and gathers the
results back in tone order. All of it runs in ``core_clk`` except the write
side of the crossing FIFO. Every reset is synchronous, behind synchronizers,
because the kit's scan flops have no asynchronous reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place
     - Job
   * - Reset and flush
     - ``sqrd_reset``
     - west strip
     - reset synchronizers, FIFO flush handshake, reset pipeline
   * - Crossing FIFO
     - ``sqrd_est_fifo``
     - west strip
     - eight beats, Gray pointers, head register in ``core_clk``
   * - Parser
     - ``sqrd_parser``
     - west strip
     - framing, block count, configuration
   * - Scatter
     - ``sqrd_scatter``, ``sqrd_scatter_stage``
     - spine
     - one stage per column, tone t to partition t mod 8
   * - Gather
     - ``sqrd_gather``, ``sqrd_gather_stage``
     - spine, east strip
     - one stage per column, merge in tone order, detector port
   * - Status
     - ``sqrd_status``
     - spine
     - status flops, partition flags merged per column

Wide data registers (FIFO entries, head, parser hold and output, scatter and
gather stages) load through a clock gate of their own (``sqrd_data_reg``),
so they need no hold multiplexer, and the port handshakes (``est_valid``,
``det_ready``) drive a few gate enables rather than hundreds of selects.

Column c holds ``u_engine(c)`` in the bottom row and ``u_engine(c+4)`` in
the top row. Every scatter and gather stage sits on the spine at its column
and drives or reads both partitions of the column, so no path crosses more
than one column in a cycle.

Stream crossing
---------------

The FIFO stores 198 bits of each beat: the type, ``first``,
``block_start`` and bits 191:0. Bits 249:192 are reserved and are not
stored. The write side runs in ``est_clk`` and ``est_ready`` is a flop that
looks one write ahead. The read side loads a head register in ``core_clk``,
and the parser works from that register.

Pointers are four bits wide and cross as Gray code through ``sqrd_sync``.
An entry is read only when the synchronized write pointer shows it, so the
data words cross as a qualified bus and need no synchronizer of their own.

We chose eight entries from the round trip of a pointer. A write is seen by
the read side after at most three ``core_clk`` edges, the read moves the
read pointer at that edge, and the write side sees it after at most three
``est_clk`` edges and one more for ``est_ready``:

  3 x 0.909 ns + 4 x 1.111 ns = 7.2 ns, or 6.5 ``est_clk`` cycles.

Seven entries would carry one beat per ``est_clk`` cycle. Eight is the next
power of two for the Gray pointers. The stream needs 0.61 beats per
``est_clk`` cycle (0.5 per ``core_clk`` cycle), so the FIFO also absorbs
short parser stalls.

Flush
~~~~~

Either reset empties the FIFO through a handshake that the read side
starts:

#. The core side raises ``flush_active`` on its own reset or on the
   estimator reset synchronized into ``core_clk``. It stops reading, drops
   the head register and holds the read pointer at zero.
#. The write side sees ``flush_active`` through a synchronizer, stops
   writing and holds the write pointer at zero.
#. ``flush_active`` stays high for at least ten ``core_clk`` cycles and
   until both resets have ended on the core side.
#. The write side starts again when it sees ``flush_active`` low.

Ten cycles (9.1 ns) cover the write side seeing the flush and its zeroed
pointer coming back (3 + 1 ``est_clk`` edges and 3 ``core_clk`` edges, 7.2
ns). The write side never zeroes its pointer before the read side has
stopped, so the read side never samples a pointer that jumps.

Both reset pins also have a synchronizer in ``est_clk``. Either reset stops
the write side at once and sets ``est_waiting``, which is cleared only when
the write side has seen the flush. The write side therefore never opens
again between the end of a short reset and the arrival of its flush.

Parser
------

The parser takes one beat a cycle from the head register. Its state is a
hold register for one 192-bit beat, two flags (``hold_beat0``,
``hold_beat1``) and the block state.

.. list-table::
   :header-rows: 1

   * - Beat
     - Hold empty
     - Beat 0 held
   * - configuration, legal
     - kept as pending
     - kept as pending, beat 0 stays held
   * - illegal configuration, unknown type
     - dropped, ``sts_bad_packet``
     - dropped, ``sts_bad_packet``, beat 0 stays held
   * - beat 0
     - held
     - replaces the held one, ``sts_orphan_beat``
   * - beat 1
     - dropped, ``sts_orphan_beat``
     - tone complete: beat 0 goes out, beat 1 is held and goes out next

In resync a beat 0 is held only if its ``block_start`` is 1, which also ends
resync. Other estimate beats are dropped without a pulse, and configuration
beats are taken as usual.

The block count and the configuration change when a tone is complete, that
is when its beat 1 arrives. A tone starts a block when its ``block_start``
is 1, when no block is open, or when the open block is full. The pending
configuration then becomes active. Note that this makes a configuration beat
taken between beat 0 and beat 1 of a block's first tone apply to that block.
``sts_block_error`` pulses for an early start, for a tone past the block
length, and for a tone without ``block_start`` when no block is open. The
last case can only follow a beat 0 that ended resync and was then replaced.

The count is held as the number of tones still to come (``block_remaining``),
so the block end is a compare with one and the full block a compare with
zero. Both beats of a tone leave with the same ``block_start``,
``block_end`` and ``scale``. A tone whose beat 0 has left is always finished,
even by an estimator reset.

Scatter
-------

The scatter tags each beat with a three-bit partition index. The index
advances after every beat 1 and is cleared only by the core reset. Each
column stage is a skid buffer of two beats (200 bits each), so its ready is a
flop. A beat for the column's own partition is offered to that partition from
the stage's main register. Any other beat moves one column east.

A stalled partition holds only the beats behind it in the same stage. Beats
for columns further west leave the bus before they reach the stall.

Gather
------

Stage c merges the stream from stage c-1 with its two partitions. A turn
register walks the partitions of columns 0 to c in tone order (0 to c, then
4 to c + 4) and selects the source, so the stream leaving stage c holds the
tones of those partitions in order. The turn advances after beat 2 (bits
206:205 of ``out_data``) and is cleared only by the core reset.

Each stage is again a two-beat skid buffer with a registered ready. The
stage of column 3 is the detector port: ``det_valid`` and ``det_data`` come
from its main register, and ``det_ready`` only enables that stage.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Capacity
     - Needed
   * - crossing FIFO
     - 1 beat per ``est_clk`` cycle
     - 0.61
   * - parser
     - 1 beat per ``core_clk`` cycle
     - 0.5
   * - scatter stage
     - 1 beat per cycle
     - 0.5 at stage 0
   * - gather stage
     - 1 beat per cycle
     - 0.75 at stage 3

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Latency
   * - ``est_clk`` edge that takes beat 1
     - ``in_valid`` with beat 1 at column c
     - 5 + c ``core_clk`` cycles after the first ``core_clk`` edge, plus one
       if the synchronizer resolves late
   * - ``out_valid`` of a partition in column c
     - ``det_valid``
     - 4 - c ``core_clk`` cycles
   * - partition status pulse
     - ``sts_norm_clamp``, ``sts_rsqrt_sat``, ``sts_norm_tie``
     - 5 ``core_clk`` cycles
   * - parser event
     - ``sts_orphan_beat``, ``sts_bad_packet``, ``sts_block_error``
     - 1 cycle after the beat is taken from the head register

With an idle pipeline the first figure measured 5.1 ns at column 0 and 8.3
ns at column 3.

Resets
------

Each pin is synchronized by two flops in every clock that uses it. The
estimator reset reaches ``core_clk`` from its ``est_clk`` synchronizer, so
the core side sees every pulse that the estimator side saw.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Source
     - Use
   * - ``est_reset``
     - ``est_clk``
     - ``est_rst_n``
     - stops the write side
   * - ``core_rst_n_at_est``
     - ``est_clk``
     - ``core_rst_n``
     - stops the write side
   * - ``core_reset``
     - ``core_clk``
     - ``core_rst_n``
     - parser, configuration, flush, reset pipeline
   * - ``parser_resync``
     - ``core_clk``
     - ``est_reset``
     - parser resync, flush
   * - ``column_reset[c]``
     - ``core_clk``
     - ``core_reset`` delayed c + 1 cycles
     - scatter, gather and status stages of column c
   * - partition ``core_rst_n``
     - ``core_clk``
     - ``column_reset[c]`` delayed one cycle
     - partitions of column c
   * - ``detector_reset``
     - ``core_clk``
     - ``core_rst_n``, own synchronizer in the east strip
     - gather stage of column 3 with ``column_reset[3]``

What each reset drops:

.. list-table::
   :header-rows: 1

   * - Held in
     - Estimator reset alone
     - Core reset alone
   * - FIFO, head register, and beats taken by the port until ``est_ready``
       falls
     - parsed if the core side read them before ``parser_resync`` rose,
       dropped otherwise
     - dropped
   * - parser, beat 0 held
     - dropped
     - dropped
   * - parser, beat 1 of a tone whose beat 0 has left
     - sent
     - dropped
   * - parser output, scatter, partitions, gather
     - sent
     - dropped
   * - configuration
     - kept
     - scale 2, 512 tones
   * - scatter and gather pointers
     - kept
     - cleared

A beat that the port takes at the first ``est_clk`` edge after
``est_rst_n`` falls, with no beat ahead of it in the FIFO, is parsed. Its
write pointer crosses into ``core_clk`` through two flops from that edge.
The estimator reset leaves its ``est_clk`` synchronizer one edge later and
also crosses through two flops, so the read side reads the beat before
``parser_resync`` rises.

Timing of the resets:

* ``est_ready`` falls at most 4 ``est_clk`` cycles after either pin falls.
* ``det_valid`` is low after at most the fourth ``core_clk`` edge after
  ``core_rst_n`` falls, through ``detector_reset``. The stage leaves reset
  with ``column_reset[3]``, after every partition has been reset.
* ``est_ready`` rises at most 15 ``est_clk`` cycles after the later reset
  ends. When the core reset ends last, the flush ends 13 ``core_clk`` edges
  later (3 synchronizer edges and the ten-cycle timer) and 4 ``est_clk``
  edges follow, 16.3 ns in all. When the estimator reset ends last, the
  flush ends at most 7.2 ns later and the same 4 ``est_clk`` edges follow,
  11.6 ns in all. The worst case we saw in simulation was 13 cycles.

Minimum length. A pin that is low for n cycles of its own clock gives at
least n - 1 cycles of synchronized reset. The top's own logic needs one
cycle, and the flush does not depend on the length because of its timer and
``est_waiting``. The partitions get the same length as ``core_reset`` through
the pipeline. The specification's 8 cycles therefore give every partition
at least 7 cycles of reset and leave a wide margin for the top, which we
also ran with resets of 2 cycles.

The core reset must be asserted at power-up. It sets every control flop of
both sides, because the write side takes its state from the flush, so the
estimator reset is not needed then. A four-state simulation with the core
reset alone showed no unknown control output after it.

The two core reset synchronizers (``u_core_rst_sync`` and
``u_core_rst_port_sync``) and the eight partition reset flops hold equal
values, so synthesis must keep them apart for them to be placed at their
loads.

Scan
----

Release 1.4 gives every partition chain a pair of top ports of its own and
restitches the top's own flops into chains no longer than a partition chain.
The top then has 36 chains. None is longer than the longest chain of one
partition (1,644 flops), and each stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverts
     - ``scan_in``, ``scan_out`` edge
     - Contents
   * - 4p + 0, 4p + 2 (p = 0 to 7)
     - ``core_clk``
     - 1,643
     - yes
     - as the partition's row below
     - chains 0 and 2 of ``u_engine``\ p
   * - 4p + 1, 4p + 3 (p = 0 to 7)
     - ``core_clk``
     - 1,644
     - no
     - as the partition's row below
     - chains 1 and 3 of ``u_engine``\ p
   * - 0 to 3, 16 to 19
     - 
     - 
     - 
     - west, west
     - ``u_engine0``, ``u_engine4``
   * - 4 to 11
     - 
     - 
     - 
     - south, south
     - ``u_engine1``, ``u_engine2``
   * - 20 to 27
     - 
     - 
     - 
     - north, north
     - ``u_engine5``, ``u_engine6``
   * - 12 to 15, 28 to 31
     - 
     - 
     - 
     - east, east
     - ``u_engine3``, ``u_engine7``
   * - 32
     - ``est_clk``
     - 1,608
     - no
     - west, west
     - FIFO entries (1,584), write pointer, ``est_ready``, synchronizers of
       the read pointer and of the resets
   * - 33
     - ``core_clk``
     - 1,343
     - yes
     - west, south
     - by location, from ``u_est_fifo.u_head.q[19]`` to
       ``u_scatter.g_column[1].u_stage.u_main.q[133]``
   * - 34
     - ``core_clk``
     - 1,344
     - no
     - south, south
     - by location, from ``u_scatter.g_column[1].u_stage.u_skid.q[64]`` to
       ``u_gather.g_column[1].u_stage.u_main.q[114]``
   * - 35
     - ``core_clk``
     - 1,344
     - no
     - north, east
     - by location, from ``u_gather.g_column[1].u_stage.u_main.q[119]`` to
       ``u_gather.g_column[3].u_stage.out_valid``

Lengths and inversion are those that ``make check-chains-1_4`` traced on the
final netlists of release 1.4, and the edges those that the ECO's query
found (runs/top_scan_eco_1_4.rst).

In the RTL each partition's ``scan_in[c]`` and ``scan_out[c]`` are wired to
the top's ``scan_in[4p+c]`` and ``scan_out[4p+c]``, and ``scan_out[35:32]``
are tied low. The top's flops are stitched after placement. Chain 32 takes
the ``est_clk`` flops and chains 33 to 35 the ``core_clk`` flops, each in
west-to-east bands that run up one band and down the next. The ``core_clk``
order is cut into three consecutive parts, and a cut moves by one flop where
a part would otherwise end on a synchronizer's first stage.

Releases 1.0 to 1.3 ran chains 0 to 3 through all eight partitions (13,144
to 13,152 flops in release 1.3) and kept the top's flops in chains 4 and 5.
Release 1.4 makes the change as an ECO on the routed top. Placement and the
clock tree stay release 1.0's. Only the nets at the ports and at the two cuts
of the ``core_clk`` chain change, and hold buffers are added where the new
scan paths need them.

Each scan port is placed on the die edge nearest its chain's end, found by
query from the partition's scan pin or the chain's first or last flop. The
ends of the chains of ``u_engine0`` and ``u_engine4`` lie nearest the west
edge, those of ``u_engine3`` and ``u_engine7`` nearest the east edge (99 um
away), and those of the middle partitions nearest the south edge
(``u_engine1``, ``u_engine2``) or the north edge (``u_engine5``,
``u_engine6``), 132.8 um away across the partition. West and east pins use
free M4 tracks as the functional pins do. North and south pins stand on M7,
on free tracks outside the reserved bands and the M7 straps, and their nets
cross the partitions on M6 and M7 above the partitions' own layers. The
functional ports keep their pins and their order.

In ``shift`` both clocks run at 10 ns, and a pattern is loaded in as many
cycles as the longest chain has flops. One pattern therefore takes
1,644 x 10 ns = 16.44 us to shift, against 131.52 us in release 1.3.

No chain may end on the first stage of a synchronizer. Every clock gate has
its SE pin on ``scan_en``, so gated banks shift in ``shift`` mode.

Status
------

The parser flags are registered once. The partition flags are ORed per
column, and column c is delayed c cycles before it joins a chain of ORs that
runs east, so flags raised in one cycle by any partitions leave as one pulse
five cycles later. ``sts_busy`` uses the same chain, so it shows one cycle
of the whole pipeline. It is high while the parser holds a beat 0 or has an
output, while any scatter or gather stage holds a beat, or while a partition
raises its own ``sts_busy``.

``sts_resync`` is high from either reset until the parser leaves resync.

Size
----

Synthesis at SS with RVT cells gives about 13,500 cells for the top's own
logic, 5,632 of them flops and 27 clock gates, against the estimate of
14,000. About 1,600 flops are in the FIFO, 1,600 in the scatter, 1,680 in
the gather and 630 in the parser and head register.
