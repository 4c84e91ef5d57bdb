Proofs of the surviving mutants
===============================

The partition run of sign-off left seven mutants that its prover did not
settle, and the plan argued from the cycle table that none of them changes an
output. We rebuilt each one as a patch on a copy of the RTL and checked it
against the design with ``scripts/prove_survivor.py``, for example::

    python3 scripts/prove_survivor.py saturation_bound
    python3 scripts/prove_survivor.py --all

The runs shared the machine with a sign-off run, so each used one thread and
was stopped after at most 15 minutes.

The register match proved the saturation bound mutant. The bounded check from
reset reached between 27 and 71 of the 180 cycles it needs before its limit,
or stopped at cycle 71 where the store model ends, so it proves nothing for
the other six. Property directed induction on the same model did not close even for the saturation bound mutant in 600 s,
because the clock model gives the mutant private copies of every sampled
register, which the solver must first relate to the design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Method
     - Result
     - Run time
   * - regfile_gate_clock
     - bounded check
     - no difference in 27 of 180 cycles, stopped
     - 745 s
   * - coefficient_enable
     - bounded check, data cut free
     - store model left at cycle 71 by both sides
     - 175 s
   * - beat_tag_enable
     - bounded check
     - store word with another tag at cycle 42 (expected)
     - 277 s
   * - beat_tag_enable
     - induction, store free to differ
     - stopped from outside after about 3 minutes
     - about 180 s
   * - beat_tag_enable
     - bounded check, store free to differ
     - store model left at cycle 71 by both sides
     - 55 s
   * - bank_enable
     - bounded check, data cut free
     - no difference in 45 of 180 cycles, stopped
     - 619 s
   * - inner_slot_inverted
     - bounded check, data cut free
     - no difference in 71 of 180 cycles, stopped
     - 545 s
   * - saturation_bound
     - induction on the shadow model
     - undecided, stopped
     - 600 s
   * - saturation_bound
     - register match
     - proved, 35137 of 35137 signals equal
     - 328 s
   * - tone_tag_bit
     - bounded check, data cut free
     - store model left at cycle 71 by both sides
     - 31 s

The check was seen to fail on a mutant that changes the results. With the
bound of lane 1 moved to 4095, every result from 4096 to 8191 saturates to
8191, and the results go to the register file and on to ``out_data`` (that
path follows from the RTL and was not traced). The register match reported::

    saturation_4095: unmatched, 36 of 35137 signals not proved equal, 406 s
    SURVIVOR CHECK FAIL

The 36 signals are the low 12 bits of the lane 1 result, of the result entry
and of the register file write data.

Still open:

* six survivors have no proof. The table in the plan keeps their argument.
* the bounded check needs a model with one step per cycle and no private
  sampled registers before it can reach 180 cycles within the limit.
* the store model holds only the low 64 words of each macro. The design
  itself addresses a word above them at cycle 71 in three runs, so the
  bounded check must use the full 256-word model.
* the register match and the bounded check use a model of the clock gate
  cell and of the store macro from the testbench, not the cells themselves.

The beat tag survivor and the partition bench
---------------------------------------------

The bench of the partition alone (``eco/tb/sqrd_engine_tb.sv``, run by CI as
``make check-engine-bench-eco`` and as an extra bench of the partition's
release 1.1 sign-off) catches ``beat_tag_enable``. The tag of a tone comes
from beat 0, which waits in the beat register while the partition is full.
The run ``beat_wait`` fills the partition with detector stalls of 200 to 400
cycles, holds beat 1 back, and drives random data on ``in_data`` while
``in_valid`` is low, as any valid/ready source may. With the patch applied to
a scratch copy of the RTL, three runs fail, for example::

    BENCH FAIL beat_wait: tone 14 (vector 928, scale 3, start 0, end 0) beat 2:
    expected 401bff603700401902cfd2028fe8007fba052ffd036042047053, seen
    401bfd80da0120640b1f470a1fa101bee6149ff60d710711d14e at cycle 1062

Without the patch all twelve runs pass, on release 1.0 and on release 1.1.
Over eight seeds the run caught the mutant every time, and none of eight
without the random data under the waiting beat. The top never drives such
data, so the top-level bench cannot catch it.

Release 1.1 survivors
---------------------

The partition's sign-off of release 1.1 drew three survivors on the patched
RTL (96.7% of all and 85% of control mutants caught by the top-level bench).
Two are 1.0's ``coefficient_enable`` and ``bank_enable`` in unchanged logic.
The third is in the new column norm unit: ``u_column_norm.norm_valid`` stuck
at 1. A norm is then written in every cycle, from whatever lane result came
last, to the column that result belongs to. By the cycle table (the plan,
section Column norms) such a write lands on a remaining column only between
a selection and that column's next update, which writes the true norm before
the next selection reads it, or on a pivot, whose norm is not read again, or
on a context whose next tone's starting norms replace it at phase 0. So the
mutant changes no output. This is an argument from the table and was not
proved by a tool. A fourth survivor of the first draw, bit 24 of a running
norm lost while it is held, is caught since the vectors of release 1.1 carry
24 tones that keep a column norm above 2^24 through every step.

Column norm valid stuck at 1, proved
------------------------------------

The survivor ``u_column_norm.norm_valid`` stuck at 1 changes no output of the
partition, in release 1.1 and in release 1.2. We proved it with
``scripts/prove_norm_valid.sh`` and the files in ``tests/survivors/norm_valid``::

    scripts/prove_norm_valid.sh build/release_1_2/src build/bench_1_2/prove_1_2
    scripts/prove_norm_valid.sh build/eco/src build/bench_1_2/prove_1_1

``norm_valid`` drives the write enable of the running norms in the select
unit and the scheduler's ``norm_update_valid``. The mutant writes a norm in
every cycle to the context and column of the last lane result. The proof has
three parts:

* The scheduler reads ``norm_update_valid`` only in its recursion assertion.
  With the assertions left out, synthesis finds no reader of the port and
  removes the recursion counters.
* In the whole partition, a monitor added to a copy of the select unit marks
  a running norm dirty when the mutant writes it and the design does not,
  until its next load or true update. It asserts that every selection reads
  no dirty norm among the remaining columns and the pivot. The running norms,
  the store read data and the record busy flags are cut free, so the pivots
  and the store traffic take any value, and the inputs of the partition are
  free in every cycle. Property directed reachability proved it on the
  remaining 430 cells in 202 s (185 s on release 1.1).
* The select unit and its mutant side by side, on shared free inputs, under
  that guarantee: every valid selection result, the order, the other columns,
  the pivot norms and the remaining masks are equal, and every clean norm is
  equal. k-induction of depth 3 proved it in 5 s.

What the proof assumes:

* both designs start from the same state in a cycle in which the partition's
  internal reset is low, and the comparison starts there;
* ``scan_en`` is low;
* the units that take the selection results use them only with
  ``result_valid`` (the egress under its ``selecting`` term, ``sts_norm_tie``
  with ``result_valid``), and the reciprocal square root is a pipeline whose
  outputs are used only with its own valid. We read this from the RTL. A
  two-copy proof of the reciprocal pipeline did not finish in 15 minutes;
* the recursion assertion is left out of the copies, because the front end
  cannot read it, and it drives no logic.

Each part failed once on a bad input. When the monitor marks every written
norm dirty, the partition proof gives a counterexample at step 60. Without
the guarantee the select unit's results differ from the mutant's (base case).
``pending_valid``, which the scheduler does read, is found to have a reader.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.1
   * - scheduler reads ``norm_update_valid``
     - no
     - no
   * - partition reads no dirty norm
     - proved, 202 s
     - proved, 185 s
   * - the same, monitor faulted
     - counterexample, step 60
     - counterexample, step 60
   * - select unit equal to its mutant
     - proved, 5 s
     - proved, 5 s
   * - the same, without the guarantee
     - counterexample
     - counterexample

The partition bench, which runs with the simulator's assertions on, also
catches the mutant, but only through the recursion assertion. The counter
of a context restarts on the stuck ``norm_valid`` after its last selection
and passes 16 cycles, so all twelve runs fail (3,032 to 30,225 assertion failures a run). In all
twelve runs every result and status check of the bench passed. A check that
runs with assertions off sees no difference, as the proof says.
