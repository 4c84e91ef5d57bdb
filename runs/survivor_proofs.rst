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
