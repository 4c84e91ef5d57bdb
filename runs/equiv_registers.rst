Register by register proof of the partition against its RTL
============================================================

Sign-off's RTL check of ``sqrd_engine`` passes. It does not prove every
register, though. In the last whole run, and in our rerun of the check alone,
938 register next states were left to random simulation:

::

  PASS  rtl          7 of 7 items passed, 281 s
          pass registers: 4820 of 5758 registers' next states proved equal to the RTL
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
          note: not a full proof: 938 of 17787 compare points rest on 20000 random cycles
          (g_lane[0].u_lane.addend_s1[0], g_lane[0].u_lane.high_s2[0][10], ...)

Cause
-----

Register naming is not the cause. Every one of the 938 points is a register
that both designs hold under the same name. The check lists them as
undecided, not as present in one design only. What they share is
arithmetic:

* in each lane, the partial products ``high_s2`` and ``low_s2`` (15 x 8 and
  15 x 9 bit products) and the product sums ``sum_re_s3`` and ``sum_im_s3``;
* in the ingress, the squares of the input samples (``square``) and their
  column sums (``pending_norm``);
* in the norm updater, the products ``high_*_s2`` and ``low_*_s2``, the
  squares ``square_*_s5`` and the scaled values ``scaled_*_s3``;
* in the reciprocal square root, the interpolation products
  ``step_high_s4`` and ``step_low_s4``;
* the running norms of the selector, and three single bits that follow from
  norm arithmetic (``addend_s1[0]`` of lane 0, a held flag in egress and
  ``sts_norm_clamp``).

Synthesis builds every product in radix-4 digits and merges it into the adder
tree behind it. Its estimate lists, for example, "24 bits, sum of product
15 x 9 in digits of radix 4" eight times for the lanes. The check reads the
RTL's ``*`` as a plain array of partial products, so the two circuits have
few internal points in common for the prover to use.

Two limits of the check then decide how many points stay open:

* A time-out. The check ends with a SAT sweep over whatever it has not yet
  proved. In the recorded run and in our rerun that sweep left an empty log
  and no result file, so it was stopped before it finished. Every point still
  open at that moment, 938 of them, went to random cycles.
* A conflict limit. The sweep gives each point at most 3,000 conflicts. With
  ``patience = 4`` the sweep finished in 415 s and proved 265 more points.
  The remaining 673 are all products, squares and norm sums. No setting
  changes this limit: the command line of the sweep was the same with and
  without ``patience``.

Sign-off has three keys that touch this check. ``patience`` multiplies every
time-out of the run, and is the only one that changes the count. ``retimed``
is for registers that synthesis moved. Nothing moved here, and the key proves
nothing anyway, because it sends what those registers feed to random cycles.
``random_cycles`` can only raise the number of random cycles. We set
``patience = 4`` in ``signoff/sqrd_engine.toml``.

Fix
---

``make check-equiv-registers`` (``tools/equivalence.mk``) cuts every
flip-flop at its name in both the RTL reference and the netlist. The output
of each flip-flop becomes an input, and its next state and clock become
outputs. The equivalence checker then proves the two combinational designs
equal. Each register's next state is a compare point of its own, and so are
its clock, every output and every macro input pin. The reference keeps the
RTL's products as word-level operators, and the checker proved them against
the radix-4 netlist with no hints from synthesis.
The 291 RTL registers that synthesis removed as unread stay free inputs in
both designs, so nothing that is compared can depend on them. The check
fails in these cases:

* a netlist flip-flop has no RTL register of the same name;
* an RTL register is missing from the netlist, and the synthesis register
  record does not list it as removed;
* the verdict is anything other than equivalent, which includes an
  undecided proof;
* fewer compare points were compared than the cut produces.

``make check-equiv-registers-final`` runs the same check on the final
netlist, which is the one sign-off compares. There the checker's guard
against glitches on clocks and resets is turned off. The scan chain makes
each flop's output a reader of the next flop's scan input, and the guard
takes that for a hazard even with ``scan_en`` held at 0.

The check passed on all three netlists of the partition. It covers all 938
open points and all 5,758 registers. Each run used four threads:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers proved
     - Open points of sign-off proved
     - Checker
     - Whole target
   * - synthesized
     - 5,758 of 5,758
     - 938 of 938
     - 26 s
     - 32 s
   * - placed
     - 5,758 of 5,758
     - 938 of 938
     - 15 s
     - 22 s
   * - final
     - 5,758 of 5,758
     - 938 of 938
     - 18 s
     - 25 s

Before and after, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Open in sign-off
     - Open with ``patience = 4``
     - Open after ``check-equiv-registers``
   * - ``g_lane[0].u_lane``
     - 501
     - 185
     - 143
     - 0
   * - ``g_lane[1].u_lane``
     - 466
     - 189
     - 141
     - 0
   * - ``u_ingress``
     - 804
     - 327
     - 232
     - 0
   * - ``u_norm_update``
     - 771
     - 188
     - 151
     - 0
   * - ``u_rsqrt``
     - 190
     - 21
     - 6
     - 0
   * - ``u_select``
     - 369
     - 26
     - 0
     - 0
   * - ``u_egress``
     - 1,539
     - 1
     - 0
     - 0
   * - top of the partition
     - 50
     - 1
     - 0
     - 0
   * - all
     - 5,758
     - 938
     - 673
     - 0
   * - time of the RTL check
     -
     - 281 s
     - 578 s
     - 32 s

Each check was seen to fail on a bad input:

* One XOR cell in the lane 0 product tree was changed to XNOR (``_54541_``,
  in the cone of ``g_lane[0].u_lane.high_s2[0][12]``), in both the
  synthesized and the final netlist. The check failed as not equivalent at
  ``g_lane[0].u_lane.high_s2[0][11]`` to ``[18]`` and named the cell.
* With a budget of 2 s the checker gave no answer. The check reported that as
  a failure.
* One flip-flop was renamed in the netlist. The check failed, because the
  name has no RTL register.
* A missing netlist, and a missing register record, each stopped the check.

A fresh synthesis of the current RTL gave a netlist that is byte for byte the
one in ``build/synth_engine``. The proof therefore holds for the RTL as it
stands now.

Commands
--------

::

  signoff run signoff/sqrd_engine.toml --only rtl --out build/equiv_work/so_rtl
  signoff run CONFIG_WITH_PATIENCE_4 --only rtl --out build/equiv_work/so_rtl_patience
  make check-equiv-registers EQUIV_REGISTERS_POINTS=build/signoff/sqrd_engine/rtl/points.txt
  make check-equiv-registers-final EQUIV_REGISTERS_POINTS=build/signoff/sqrd_engine/rtl/points.txt
  make check-equiv-registers-final EQUIV_REGISTERS_FINAL_NETLIST=build/sqrd_engine/3_place.v

The patience run used a configuration outside the repository that includes
``signoff/sqrd_engine.toml`` and adds ``patience = 4``. The sign-off runs were
held to two cores. Our runs were held to two cores while sign-off ran and to
four cores after it finished.

What is still open
------------------

* Sign-off still notes open points, because it does not read our proof:
  673 with ``patience = 4`` in our rerun (938 before).
* The RTL reference of our check is the synthesis program's own reading of
  the RTL. A fault in that reader would reach both designs. Only sign-off
  reads the RTL independently, and for these points it relies on random
  cycles.
* On the final and placed netlists the glitch guard is off, so glitches on
  clocks are not looked for there. Sign-off's clock item proves all 5,758
  clocks and edges.
* The 291 registers that synthesis removed are not compared, because the
  netlist has none. The proof shows only that nothing compared depends on
  them.
* The checker's own one-to-one pairing of registers still ends with no
  answer on the uncut designs. The cause is these same 291 removed
  registers, which have no partner. It is not how unpacked arrays are named.
  For example, the checker cannot pair ``u_select.result_others[5:4]``, and
  the register record lists both of its bits as removed.
