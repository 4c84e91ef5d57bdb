Release 1.4: partition mutant survivors
=======================================

Release 1.4 keeps the partition of release 1.3, whose sign-off draw of
mutants left the four survivors below. Each is a patch in
``tests/survivors/release_1_3``, and each was judged three ways: whether the partition
bench or the top bench can be extended to catch it through a behaviour that
the interface specifies, whether the equivalence checker proves it equal to
the design, and what the benches of release 1.4 see with it applied.

None of the four changes a port behaviour that the specification defines, so
none gets a new bench test. The equivalence checker proved none of them equal
within its budget, and all four stay listed at the end.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Patch
     - What it changes
   * - #11
     - ``u_column_norm.norm_valid`` stuck at 1 (``sqrd_column_norm.sv:85``)
     - ``norm_valid``
     - a running norm is written in every cycle from the last lane result
   * - #20
     - ``u_egress.r_step[0]`` stuck at 1 in the gate enable of R entry (1, 0)
       of record 0 (``sqrd_egress.sv:135``)
     - ``upper_step``
     - the entry also loads step 0's first coefficient, which step 1
       overwrites before egress reads the record
   * - #102
     - ``egress_grant && egress_bank == bank`` stuck at 1 in the enable of
       bank 1 (``sqrd_store.sv:54``, control)
     - ``store_enable``
     - bank 1 is read at the egress address in every cycle in which nothing
       else uses it
   * - #108
     - ``result_valid`` stuck at 1 in the reset branch of ``held_valid``
       (``sqrd_column_norm.sv:31``, control)
     - ``held_valid_reset``
     - in the first cycle of a reset, ``held_valid`` takes ``result_valid``
       instead of 0

Two more patches sit in the same folder. ``lane_bound`` moves the saturation
bound of lane 1 to 8190, which is equal by construction, because a value of
8191 saturates to 8191 either way. ``select_column`` loads the running norm of
column 3 of context 0 on every update of that context. Neither is one of the
four partition survivors.

Bench tests
-----------

The earlier attempt at #102 added a run ``lone`` to the partition bench. It
sends each tone alone and checks that ``out_data`` keeps the last beat 1 while
the partition is empty and ``out_valid`` is low. The check was not limited to
that run, so it applied to every run of the bench. That is how the egress
happens to be built (the output register reloads from the store read data and
the held word while it is idle), but the interface gives no rule for
``out_data`` while ``out_valid`` is low. Its handshake rule only holds the data
of a beat that is valid and not yet transferred. A check of the idle value
would fail a correct partition that reads or clears differently, so we dropped
the run and ``eco/1_4/engine_bench.patch`` with it. We ran it once from a
saved copy on scratch sources (run survivors_1_4_g). It passed on the design
and failed on #102, on data that the model's unwritten words leave unknown::

    BENCH FAIL lone: out_data changed from 2100000e5e1a2e5e000e5ee5ee5e1cae360001cae360000001ca
    to 2X00xxxxxxxxxxxxxxxxxxxxxxxx1cae360001cae360000001ca with the partition empty since cycle 306 at cycle 307

We found no port behaviour of the specification that any of the four changes:

* #102 changes only the pins of the bank 1 macros while they are idle, and
  through the read data ``out_data`` in cycles in which ``out_valid`` is low.
  Every reader of the store (egress beat data, held word, header tag,
  register file load, tone tag) takes the read data in the cycle after its
  own granted read, in which the mutant adds no read. The extra reads are a
  power cost, and that is no port behaviour.
* #108 differs only in the first cycle of a reset in which the last lane
  stage holds an update. The mutant's ``held_valid`` then rises for one cycle
  and one extra norm write follows, inside a longer reset or in the cycle
  after a one-cycle reset. From the second reset cycle on ``held_valid`` is 0
  in both designs. The write goes to a context that the reset has emptied,
  and its norms are loaded again when the next tone starts.
* #11 and #20 write registers that are written again before they are read,
  as the cycle table shows (runs/survivor_proofs.rst, section Column norm
  valid stuck at 1, for #11).

The benches therefore have no change in release 1.4 beyond the top bench's
36 scan ports, and ``signoff/sqrd_engine_1_4.toml`` keeps its twelve partition
runs.

Equivalence runs
----------------

``make check-mutants-1_3`` applies each patch to a copy of release 1.3's RTL
and proves it against release 1.3's synthesized netlist with the equivalence
checker. The proof starts from two cycles of ``core_rst_n`` low, with every
input free afterwards (``core_rst_n`` included) and ``scan_en`` at 0. The
registers are free, and the macros are cut and compared at their pins. The
register proofs of run release_1_3 proved that netlist equal to the
unpatched RTL, so a pass makes the mutant equal to the design. A verdict
other than the expected one fails, and an undecided proof counts as a
failure.

Run survivors_1_4_a ran each patch alone with 4 threads and a wall budget of
900 s (work folders ``build/survivors_1_4/probe`` for ``lane_bound`` and
``held_valid_reset``, ``build/survivors_1_4/mutants_a`` for the others). Run
survivors_1_4_b repeated ``held_valid_reset`` with the weaker claim that the
checker proposed (``R13_MUTANTS_UNSET``), under which registers without a
reset power up as the checker chooses. It did not help. Run survivors_1_4_h
repeated ``upper_step`` and ``held_valid_reset`` with a wall budget of
1,800 s (``build/survivors_1_4/mutants_h``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - Verdict
     - Points that differ, registers paired
     - Time
   * - ``lane_bound``
     - survivors_1_4_a
     - equal, certificate checked
     - none
     - 19 s
   * - ``store_enable`` (#102)
     - survivors_1_4_a
     - differs, as expected
     - ``ce_in`` of both bank 1 macros, frame 1
     - 46 s
   * - ``held_valid_reset`` (#108)
     - survivors_1_4_a
     - undecided
     - 1, the data pin of ``held_valid``
     - 10 min 57 s
   * - ``held_valid_reset`` (#108)
     - survivors_1_4_b
     - undecided
     - 1, the same
     - 12 min 40 s
   * - ``held_valid_reset`` (#108)
     - survivors_1_4_h
     - undecided
     - 1, the same
     - 23 min 40 s
   * - ``norm_valid`` (#11)
     - survivors_1_4_a
     - undecided
     - 12, the gate enables of the running norms
     - 12 min 37 s
   * - ``upper_step`` (#20)
     - survivors_1_4_a
     - undecided
     - 1, the gate enable of entry (1, 0) of record 0
     - 12 min 36 s
   * - ``upper_step`` (#20)
     - survivors_1_4_h
     - undecided
     - 1, the same
     - 23 min 42 s
   * - ``select_column``
     - survivors_1_4_a
     - undecided
     - 1, the gate enable of the norm of column 3, context 0
     - 12 min 44 s

Every undecided run ended the same way. The checker used up its budget in the
search for a relation between the registers of the two designs after 655 to
762 s (1,417 and 1,419 s in run survivors_1_4_h) and found none. The
checker's own lines of these runs are kept in ``tools/log/survivors_1_4.log``.

The checker pins each mutant to the one place that the patch changes, and
the job can both pass (``lane_bound``) and fail (``store_enable``). What it
does not find is the invariant that makes the changed register harmless. For
#20 that invariant is that step 1 writes the entry before the record is done.
For #11 and #108 it is that a selection never reads a norm that the mutant
wrote out of turn. These hold over the schedule of a whole tone. The
relation search does not reach them, and twice the budget did not change
that.

The open-tool proof of #11 from release 1.2 (``scripts/prove_norm_valid.sh``)
does not run on release 1.3's RTL. Its patches apply, but the clock gates
that release 1.3 added leave latches in the model, which the proof script
refuses, and the select unit proof no longer elaborates. Porting it was not
attempted.

Bench runs
----------

Run survivors_1_4_e is ``make r14-src check-engine-bench-1_4
check-top-bench-1_4`` on the source without the ``lone`` run. It passed all
12 partition runs and all 3 top runs. Run survivors_1_4_c ran the same benches
on an identical scratch copy before the shared copy was rebuilt, with the same
result.

Run survivors_1_4_d ran both benches on scratch copies under
``build/survivors_1_4/mutant_src`` with one patch each.

.. list-table::
   :header-rows: 1

   * - Patch
     - Partition bench, 12 runs
     - Top bench, 3 runs
   * - ``norm_valid`` (#11)
     - all fail on the recursion assertion alone (3,032 to 30,225 failures a
       run), every result check passes
     - all fail the same way (16,504 to 208,986)
   * - ``upper_step`` (#20)
     - pass
     - pass
   * - ``store_enable`` (#102)
     - pass
     - pass
   * - ``held_valid_reset`` (#108)
     - ``short_reset`` fails on the recursion assertion alone (50 failures),
       the other 11 pass
     - pass
   * - ``select_column``, ``lane_bound``
     - pass
     - pass

The ``short_reset`` run holds the partition's reset for 1 to 6 cycles, so it
reaches the one-cycle reset that #108 needs. The extra norm write restarts the
recursion counter of the emptied context, which then passes 16 cycles with no
selection. Sign-off builds its mutants without assertions, so this catches
neither #11 nor #108 there, and the recursion counter is not a port.

Sign-off's draw
---------------

Run survivors_1_4_f is ``signoff run signoff/sqrd_engine_1_4.toml --only
mutants --out build/survivors_1_4/signoff_mutants -j 4`` on the rebuilt
release 1.4 source. It took 3 min 46 s (224 s in the check) and drew the same
four survivors as release 1.3:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 224 s
      note: all: 93.3% by the design's own bench alone, which is what binds at a release
      note: control: 90.0% by the design's own bench alone, which is what binds at a release

The limits are 85% of all and 70% of control mutants, so the draw passes with
the four survivors listed below. Twelve more mutants were set aside by
sign-off's rule for idle RAM pins, unused reads, word order or scan mode,
and redrawn.

What stays open
---------------

* #11 ``norm_valid`` stuck at 1: no test can catch it at the ports, and the
  equivalence checker left it undecided. The release 1.2 proof does not run on
  release 1.3's clock gates.
* #20 ``upper_step``: no test can catch it at the ports, and the equivalence
  checker left it undecided, also with 1,800 s in run survivors_1_4_h.
* #102 ``store_enable``: it differs at the macro pins and at ``out_data``
  while ``out_valid`` is low, neither of which the specification defines. It
  has no test and no proof, and it stays a survivor.
* #108 ``held_valid_reset``: no test can catch it at the ports, and the
  equivalence checker left it undecided, also under the weaker claim of run
  survivors_1_4_b and with 1,800 s in run survivors_1_4_h.
* ``make check-mutants-1_3`` fails as long as these proofs stay undecided.
