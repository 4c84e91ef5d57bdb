Register by register proof of release 1.2
=========================================

In release 1.1 the register-by-register proof of ``sqrd_engine`` left 312 of
6,573 registers undecided after 2,400 s. They are the twelve running norms of
``u_select`` (26 bits each). Their next state is the saturated sum of
``first_pair`` and the pair sum of the column norm unit, which holds the four
14-bit squares of the held working column entries.

Cause
-----

The RTL computes ``pair_sum`` once and adds it to ``first_pair`` in ``total``.
The netlist does not. Synthesis builds the four squares in radix-4 digits in
one adder tree, and for several bit ranges it merges ``first_pair`` into that
tree below the final adder of the pair sum. The nets that equal ``pair_sum``
exist, but they feed the ``first_pair`` registers, not the running norms. The
norms read internal nodes of the tree, so the checker has no internal point in
common with the RTL between the held entries and the norms, and it is left
with the equivalence of a sum of squares built two different ways.

No name of the column norm unit other than its registers survives synthesis,
so a cut cannot be placed by name. We tried two cuts at ``pair_sum`` in the
release 1.1 synthesized netlist, and neither can be proved:

.. list-table::
   :header-rows: 1

   * - Cut
     - Result
   * - ``pair_sum[28:0]`` as a free input wherever it is read, at the netlist
       nets whose values match it
     - not equivalent at ``first_pair[2]`` and the 312 norms. The last gate of
       bit 2 is merged into the mux of ``first_pair[2]``, so that register reads
       no cut net
   * - the same, cut only where ``total`` reads it
     - not equivalent at the 312 norms, with impossible cut values in the
       counterexample. The norms still depend on the held entries through tree
       nodes that are no function of ``pair_sum``
   * - the same without bits 19 and 26, the two bits whose merge was traced
     - not equivalent at the 312 norms

Method
------

The cut is replaced by a copy. In the reference, the adder that forms
``total`` reads, for bits 28 to 0 of ``pair_sum``, a copy of the netlist's
own logic behind the netlist nets that compute those bits. The copy is made of
assignments built from the Liberty functions of the netlist's cells and reads
the same register outputs. The reference then holds the same squares tree as
the netlist, and the checker only has to relate the two ways of adding
``first_pair`` above a shared tree.

The netlist nets are found by simulation. Both register-cut designs are read
into Yosys, flattened to gates and simulated on 2,048 patterns. Half of them
are uniform, and in the other half every register word takes its least,
greatest, zero or all-ones value, because bit 28 of the pair sum is set only
when all four entries are at their least value. A netlist net is taken when
its values equal a bit of ``pair_sum`` or its complement. The search only
chooses the nets; nothing it finds is trusted.

Every claim rests on compare points of the same checker job:

.. list-table::
   :header-rows: 1

   * - Assumed or cut
     - Proved by
   * - ``total`` reads the copy instead of ``pair_sum[28:0]``
     - the outputs ``cutd_*`` (RTL ``pair_sum`` bit against the netlist net)
       and ``cutc_*`` (copy against the same netlist net), one pair per bit.
       Together they prove the copy equal to the RTL net for every register
       value, so the reference with the copy is the RTL reference
   * - ``pair_sum[29]`` is not cut
     - nothing is assumed. The reference keeps its own bit, a constant zero
       (the sum of two 28-bit values), which the netlist holds as no net
   * - registers cut at their names (Register by register proof of the
       partition against its RTL, section Fix)
     - unchanged: next state and clock of every register, every output and
       every macro pin are compare points

The check fails if the checker exits with anything but 0, if fewer compare
points are compared than the cut gives, if a bit of the cut has no matching
netlist net, or if a net of the copy has no driver that can be copied (such
as a macro pin).

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Registers decided
     - Undecided
     - Copied nets
     - Checker
     - Whole target
   * - release 1.1 synthesized (first version of the copy, without ``cutc``)
     - 1.1
     - 6,573 of 6,573
     - 0
     - 1,875
     - 375 s
     -
   * - release 1.1 routed, stand-in for the 1.2 final netlist
     - 1.1
     - 6,573 of 6,573
     - 0
     - 1,840
     - about 200 s
     - 359 s
   * - release 1.2 final (the routed 1.1 partition with the ECO patch)
     - 1.2
     - 6,574 of 6,574
     - 0
     - 1,840
     - 392 s
     - 525 s
   * - release 1.2 synthesized
     - 1.2
     - not known
     - 356 compare points, among them ``cutd`` of bits 10 to 15
     - 1,824
     - 2,400 s (budget)
     - 2,488 s

The release 1.2 final netlist is release 1.1's routed netlist with a patch in
the ingress. The check was first run on the 1.1 routed netlist against the 1.1
RTL while the 1.2 netlist was being written, and then on the 1.2 netlist
itself (``build/release_1_2/sqrd_engine/6_final.v`` of commit 4082115, with
the 1.2 RTL and the register record of the 1.2 synthesis). The second run
ended with:

::

  registers cut and compared: 6574
  RTL registers that synthesis removed: 95
  cut points proved: 29, read through a copy of 1840 netlist nets
  pass: 6574 registers' next states and clocks, every output and every macro pin proved
    equal to the RTL, with 29 cut points proved

The synthesized netlist of release 1.2 stays a listed miss. The checker gave
no answer within its budget for 356 compare points, the first of them
``cutd`` of bits 10 to 15. The checker's own lines of these runs are kept in
``tools/log/equiv_registers_1_2.log``.

The undecided points include the proofs of the RTL pair sum against the
netlist nets, which the release 1.1 netlists gave within minutes. We did not
get the full list. Three further attempts on this netlist failed:

* The synthesis stages as hints. The checker left the ladder out, because the
  cut designs have ports that the stages lack.
* A single sweep that should list the open points ran out of the wall budget
  after 2,590 s without a list.
* ABC's arithmetic equivalence check (``&acec``) on the pair sum alone, 56
  inputs and 29 outputs, written from the same Yosys models. With Booth
  support it stopped on an internal assertion, and without it gave no answer
  in 900 s.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check and bad input
     - Result
   * - final, release 1.1 routed netlist with ``_41962_`` changed from XNOR2 to
       XOR2. The gate is in the squares tree and reads all 56 held bits, on
       the path to the norms and to ``first_pair[25]``
     - not equivalent at ``first_pair[25]`` and the 312 norms (313 points),
       with ``_41962_`` named as the suspect, exit 2 after 99 s
   * - synthesized 1.2 netlist with ``_39976_`` changed from XNOR2 to XOR2, a
       digit gate shared by the pair sum
     - no netlist net matches 15 bits of ``pair_sum``, exit 2 after 83 s
   * - synthesized 1.2 netlist as built
     - no answer within the budget, which the check reports as a failure
       (exit 2)

Commands
--------

The targets are ``make check-equiv-registers-1_2`` and
``make check-equiv-registers-final-1_2`` (``tools/equivalence.mk``). The
cut is set by ``R12_EQUIV_CUTS``, the final netlist by ``R12_FINAL_NETLIST``.
The runs above called the partition's make directly, with the netlists marked
as not to be rebuilt (``-o``), so that no build of release 1.1 or 1.2 was
touched:

::

  make -o build/release_1_2/synth_engine/sqrd_engine.v RTL="<1.2 RTL>" \
    ENGINE_SYNTH=build/release_1_2/synth_engine ENGINE_NETLIST=build/release_1_2/synth_engine/sqrd_engine.v \
    ENGINE_DIR=build/release_1_2/sqrd_engine check-equiv-registers \
    EQUIV_REGISTERS_WORK=build/release_1_2/equiv_registers \
    EQUIV_REGISTERS_CUTS="u_column_norm.pair_sum[28:0]@u_column_norm.total"
  make -o build/release_1_2/sqrd_engine/6_final.v -o build/release_1_2/synth_engine/sqrd_engine.v \
    RTL="<1.2 RTL>" ENGINE_SYNTH=build/release_1_2/synth_engine \
    ENGINE_NETLIST=build/release_1_2/synth_engine/sqrd_engine.v ENGINE_DIR=build/release_1_2/sqrd_engine \
    check-equiv-registers-final EQUIV_REGISTERS_FINAL_NETLIST=build/release_1_2/sqrd_engine/6_final.v \
    EQUIV_REGISTERS_FINAL_WORK=build/release_1_2/equiv_registers_final \
    EQUIV_REGISTERS_CUTS="u_column_norm.pair_sum[28:0]@u_column_norm.total"
  make -o build/eco/sqrd_engine/6_final.v -o build/eco/synth_engine/sqrd_engine.v RTL="<1.1 RTL>" \
    ENGINE_SYNTH=build/eco/synth_engine ENGINE_NETLIST=build/eco/synth_engine/sqrd_engine.v \
    ENGINE_DIR=build/eco/sqrd_engine check-equiv-registers-final \
    EQUIV_REGISTERS_FINAL_NETLIST=build/eco/sqrd_engine/6_final.v \
    EQUIV_REGISTERS_FINAL_WORK=build/release_1_2/equiv_registers_final \
    EQUIV_REGISTERS_CUTS="u_column_norm.pair_sum[28:0]@u_column_norm.total"

The stand-in through the target itself is
``make check-equiv-registers-final-1_2 R12_FINAL_NETLIST=build/eco/sqrd_engine/6_final.v
'R12_FINAL_MAKE=$(ECO_ENGINE_MAKE)'``. Every checker run used four threads.

Release 1.1's proofs with the cut
---------------------------------

Release 1.1 has the column norm unit of release 1.2, so from commit d4c8082
``make check-equiv-registers-eco`` and ``check-equiv-registers-final-eco``
read the same proved copy of the pair sum. Both were run in the working tree
at that commit, on four threads, beside a whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers decided
     - Whole target
   * - release 1.1 final (``build/eco/sqrd_engine/6_final.v``)
     - 6,573 of 6,573, 29 cut points proved
     - 374 s
   * - release 1.1 synthesized (``build/eco/synth_engine/sqrd_engine.v``)
     - 6,573 of 6,573, 29 cut points proved
     - 611 s

Their rows left signoff/pending with that commit.

The proofs without the cut do not give the same answer from run to run. In
the whole sign-off run signoff_all_1_2 (clean checkout of f0c4f9b, which
still ran release 1.1's proofs without the cut), the synthesized 1.1
netlist was decided in full after 290 s, with the same netlist (same
SHA-256) and the same checker as in release_1_1, where 312 registers stayed
undecided after 2,400 s. A second run of the same target in the working tree
had no verdict after 480 s, and we stopped it. The final 1.1 netlist stayed
undecided after 2,400 s in signoff_all_1_2, as in release_1_1. The checker's
search on these points depends on more than its inputs, so an uncut proof
that passes once is no evidence that it will pass again; with the cut, every
run so far has decided every register.

In signoff_all_1_2 the synthesized 1.2 netlist left 358 compare points open
after 2,400 s (356 in the first run), the first of them ``cutd`` of bits 10
to 15 again, and the final 1.2 netlist was decided in full (6,574 of 6,574).

The final netlist as a lemma
----------------------------

The final netlist's pair sum is related to the RTL within minutes, and sign-off
relates the final netlist to the synthesized one, so we tried to carry the
proof through the final netlist. With the lemma (``R12_LEMMA_NETLIST``,
default ``build/release_1_2/sqrd_engine/6_final.v``) the check cuts the final
netlist at its registers as well, finds its own pair sum nets by the same
simulation, and copies the logic behind them into both designs. The copy
reads the register outputs by name, as the first copy does. Each bit is then
carried by three compare points of the same job:

.. list-table::
   :header-rows: 1

   * - Point
     - Reference
     - Netlist
   * - ``cutd``
     - RTL ``pair_sum`` bit
     - final netlist copy
   * - ``cutf``
     - final netlist copy
     - synthesized netlist net
   * - ``cutc``
     - synthesized netlist copy, which ``total`` reads
     - synthesized netlist net

The two final netlist copies are the same assignments on the same inputs, so
the three points together prove that ``total`` reads the RTL pair sum.
Nothing is taken from sign-off. The target fails when the final netlist is
missing, when a bit has no net in it, or when its copy reads a net that is no
input of both designs.

We ran the target once with the lemma, on four threads, in
``build/equiv_lemma_run2`` (09:13 to 09:56 UTC). It still fails:

.. list-table::
   :header-rows: 1

   * - Run
     - Registers
     - Undecided
     - Checker
     - Whole target
   * - without the lemma (signoff_all_1_2)
     - 6,574 cut
     - 356 to 358, from ``cutd`` of bits 10 to 15
     - 2,400 s (budget)
     - 2,488 s
   * - with the lemma (``build/equiv_lemma_run2``)
     - 6,574 cut
     - 39, from ``cutd`` of bits 10 to 25
     - 2,400 s (budget)
     - 2,578 s

::

  29 cut points chained through a copy of 1840 lemma netlist nets
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 39 compare points are not decided:
    cutd_u_column_norm_pair_sum_10___13732_, ... cutd_u_column_norm_pair_sum_17___13772_

The checker names 16 of the 39 points, all ``cutd`` of bits 10 to 25, which
now relate the RTL bit to the copy of the final netlist. That is the proof
that the final netlist's own check decides within 392 s, so the copy of the
synthesized netlist's tree in the same job appears to take the checker's
search away from it. The other 23 points are not named, and we do not know
whether any ``cutf`` point is among them. No further variant was run. The
synthesized netlist of release 1.2 stays a listed miss.

Seen to fail with the lemma
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - synthesized 1.2 netlist with ``_46529_`` changed from XNOR2 to XOR2.
       The gate is in the squares tree on the path to the norms, outside the
       cone of every pair sum net, so the cut is found and copied as usual
     - not equivalent at 166 points, all running norm bits, with
       ``_46529_`` named as the suspect, exit 2 after 203 s
       (``build/equiv_lemma_bad_norms``, 09:13 to 09:17 UTC)
   * - final netlist with ``_41451_`` changed from XOR2 to XNOR2, a gate in
       the cone of 26 of the final netlist's pair sum nets
     - no net of the final netlist matches 9 bits of ``pair_sum``, among
       them bits 12 to 9, exit 2 after 173 s (``build/equiv_lemma_bad_lemma``,
       09:23 to 09:26 UTC)
   * - no final netlist (``R12_LEMMA_NETLIST`` naming a missing file)
     - ``no lemma netlist at ...``, exit 2 before any step


Two jobs through the final netlist
---------------------------------

The lemma run left open the same ``cutd`` points that the final netlist's own
job decides, so we split the chain into two checker jobs of the same target,
and neither holds both squares trees:

* The final netlist against the RTL, cut as in
  ``check-equiv-registers-final-1_2``, with the proved copy of the pair sum.
* The synthesized netlist against the final netlist. Both are cut at their
  registers, scan_en is held at 0, scan_out is removed, and the final
  netlist's scan flops and their inverted outputs are read through their
  Liberty functions, as in the final netlist's job. The next state and clock
  of every register, every output and every macro pin are compare points. The
  checker related the two squares trees directly, so no cut is needed here.

A chain step then passes the target only if both jobs exited with 0 and were
judged to have decided every compare point, if both read the same final
netlist (by SHA-256) with the same constants, and if both cut the same set
of registers. The netlist job fails when one netlist holds a register that
the other lacks. Registers that synthesis removed are handled in the RTL job
alone, as before: they must be listed as removed in the synthesis record, and
they are free inputs that the netlist does not read, so no compared point can
rest on them. They are in neither netlist.

The synthesized netlist is equal to the final netlist at every register's
next state and clock, every output and every macro pin, for every value of
the registers and inputs, with scan_en at 0. The final netlist is equal to the
RTL at the same points, under the same cut and the same constant (both jobs
leave no x free, ``golden_x: free``). So the synthesized netlist is equal to
the RTL at every register, which is what a single job would have proved.

.. list-table::
   :header-rows: 1

   * - Job (``build/equiv_split_run2``, 10:40:30 to 10:47:57 UTC)
     - Compare points
     - Decided
     - Undecided
     - Checker
   * - final netlist against the RTL (``final``)
     - 13,803
     - 13,803
     - 0
     - 273 s
   * - synthesized netlist against the final netlist (``synthesized``)
     - 13,745
     - 13,745
     - 0
     - 11 s

The whole target took 447 s. The RTL job has 58 more compare points than the
netlist job, one ``cutd`` and one ``cutc`` per cut bit, and 95 more free
inputs, the removed registers.

::

  RTL job: 6574 registers, 13803 compare points decided, checker 273 s
  netlist job: 6574 registers, 13745 compare points decided, checker 11 s
  pass: 6574 registers of build/release_1_2/synth_engine/sqrd_engine.v equal to
    the final netlist, which equals the RTL

An earlier run of the same jobs (``build/equiv_split_run1``, 10:22 to 10:30
UTC) gave the same verdicts (290 s and 11 s), but its chain step failed on a
missing option of the script, which was then fixed.

.. list-table::
   :header-rows: 1

   * - Check
     - Registers decided
     - Undecided
     - Whole target
   * - one job, pair sum copy (signoff_all_1_2)
     - not known
     - 356 to 358
     - 2,488 s
   * - one job, final netlist as a lemma (``build/equiv_lemma_run2``)
     - not known
     - 39
     - 2,578 s
   * - two jobs (``build/equiv_split_run2``)
     - 6,574 of 6,574
     - 0
     - 447 s

The two jobs are now the default of ``check-equiv-registers-1_2``, and the
lemma option is removed from the scripts. The synthesized netlist is set by
``R12_SYNTH_NETLIST``, the final netlist by ``R12_FINAL_NETLIST`` and the
work folder by ``R12_WORK``. The target never builds a netlist. It fails when
either one is missing.

Seen to fail in two jobs
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - synthesized netlist with ``_46529_`` changed from XNOR2 to XOR2, in the
       squares tree on the path to the norms
     - RTL job passes. Netlist job not equivalent at 166 points, all running
       norm bits, with ``_46529_`` named as the suspect. Exit 2 after 489 s
       (``build/equiv_split_bad_synth``, 11:06 to 11:14 UTC)
   * - final netlist with ``_41962_`` changed from XNOR2 to XOR2, in the
       squares tree on the path to the norms and to ``first_pair[25]``
     - RTL job not equivalent at 311 points, ``first_pair[25]`` and running
       norm bits, with ``_41962_`` named as the suspect. Exit 2 after 116 s,
       before the netlist job (``build/equiv_split_bad_final``, 11:39 to
       11:41 UTC)
   * - no synthesized netlist, or no final netlist
     - ``no synthesized netlist at ...`` or ``no final netlist at ...``, exit 2
       before any step
   * - netlist job without its ``report.json`` (chain step alone, on a copy
       of the results of ``build/equiv_split_run2``)
     - ``status 0, missing ['report.json']``, exit 1
   * - the same results with another final netlist named
     - ``the jobs did not both read the final netlist ... as it is now``,
       exit 1

We did not run a bad input that passes the RTL job and fails only in the
final netlist's part of the netlist job. Every run above used four threads
beside a whole sign-off run on the same machine.

Release 1.1's synthesized netlist in two jobs
---------------------------------------------

In the whole run signoff_all_1_2b the one-job proof of release 1.1's
synthesized partition (``check-equiv-registers-eco``) left 43 points of the
pair sum open after 2,400 s, where the same job had decided every register
in 611 s at commit d4c8082. Commit 6f5f9a9 runs it as release 1.2's is: the
1.1 final netlist against the 1.1 RTL with the pair sum cut, then the 1.1
synthesized netlist against the final netlist, joined by the chain step. The
machine was otherwise idle (load average about 1).

.. list-table::
   :header-rows: 1

   * - Job (``build/equiv_eco_split_run1``, 15:08 to 15:15 UTC)
     - Compare points
     - Decided
     - Undecided
     - Checker
   * - 1.1 final netlist against the 1.1 RTL
     - 13,801
     - 13,801
     - 0
     - 223 s
   * - 1.1 synthesized netlist against the 1.1 final netlist
     - 13,743
     - 13,743
     - 0
     - 5 s

The whole target took 376 s::

  RTL job: 6573 registers, 13801 compare points decided, checker 223 s
  netlist job: 6573 registers, 13743 compare points decided, checker 5 s
  pass: 6573 registers of build/eco/synth_engine/sqrd_engine.v equal to the
    final netlist, which equals the RTL

Seen to fail: the 1.1 synthesized netlist with ``_45937_`` changed from
XNOR2 to XOR2 (``build/equiv_eco_bad``, 15:16 to 15:22 UTC). The RTL job
passed, and the netlist job was not equivalent, first at
``u_egress.out_data[77]`` and ``u_egress.queue[0][77]`` to ``[80]``, with
``_45937_`` named as the suspect, exit 2. That gate lies in the egress path,
not in the squares tree. A second bad input changes ``_41962_`` from XNOR2
to XOR2 in the same netlist, a gate six levels in front of
``u_select.g_context[0].g_column[0].norm[12]`` in the squares tree
(``build/equiv_eco_bad2``, 19:48 to 19:55 UTC, after the whole run and the
timing run of CI): the RTL job passed, and the netlist job was not
equivalent at ``u_column_norm.first_pair[25]`` and the running norm bits,
with ``_41962_`` named as the suspect, exit 2 after 425 s.

What is still open
------------------

* The synthesized netlists of releases 1.1 and 1.2 are decided in full only
  through their final netlists. In a single job against the RTL, 356
  compare points of 1.2 stay undecided, and 39 with the final netlist as a
  lemma; 1.1's single job decided everything in one run and left 43 points
  open in another.
* The copy is chosen by random patterns. A netlist whose pair sum nets differ
  from the RTL only on patterns that the search does not reach would choose a
  wrong net, and the check would then fail at ``cutd``, not pass.
* The reference of the copy is read through the same Liberty function parser
  as the register cut, but the ``cutc`` outputs prove the copy against the
  netlist in the checker, so a fault of that parser cannot make the check pass.
