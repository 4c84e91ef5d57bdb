# REGISTER BY REGISTER
# Sign-off's RTL check leaves the products, squares and norm sums to random
# cycles. Here every flip-flop is cut at its name in both designs, so that the
# next state and clock of each register is a compare point of its own.
# $(call check_registers,NETLIST,WORK,OPTIONS)
EQUIV_REGISTERS_THREADS ?= 4
EQUIV_REGISTERS_WALL    ?= 2400
EQUIV_REGISTERS_POINTS  ?=
EQUIV_REGISTERS_CUTS    ?=

define check_registers
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS_TOOL) ref --top sqrd_engine $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/reference.found -o $(2)/in/reference.v $(RTL) > $(2)/reference.log 2>&1 \
	  || { tail -n 20 $(2)/reference.log; exit 1; }
	python3 tools/equivalence_registers.py prepare --top sqrd_engine --work $(2) --netlist $(1) \
	  --libs "$(EQUIV_LIBS)" --clocks core_clk --constants scan_en=0 --remove-ports scan_out \
	  --record $(ENGINE_SYNTH)/registers.tsv --threads $(EQUIV_REGISTERS_THREADS) \
	  --wall $(EQUIV_REGISTERS_WALL) $(3)
	if [ -n "$(strip $(EQUIV_REGISTERS_CUTS))" ]; then \
	  python3 tools/equivalence_cuts.py --top sqrd_engine --work $(2) --libs "$(EQUIV_LIBS)" --constants scan_en=0 \
	    $(foreach cut,$(EQUIV_REGISTERS_CUTS),--cut '$(cut)') --out $(2)/cut_map.tsv \
	  && python3 tools/equivalence_registers.py cut --top sqrd_engine --work $(2) --map $(2)/cut_map.tsv; \
	fi
	$(call run_registers_job,$(2))
	python3 tools/equivalence_registers.py judge --top sqrd_engine --work $(2) \
	  --status "$$(cat $(2)/status)" $(addprefix --points ,$(EQUIV_REGISTERS_POINTS))
endef

define run_registers_job
	cd $$(realpath $(1)) && status=0 && { $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1 || status=$$?; }; \
	  grep -h 'Verdict' check.log || tail -n 15 check.log; echo $$status > status
endef

# NETLIST AGAINST NETLIST
# $(call check_netlists,NETLIST,REFERENCE_NETLIST,WORK)
# Both netlists are cut at their registers and must hold the same ones. The
# stitched netlist makes the control rule fail on its scan path, so it is off.
define check_netlists
	rm -rf $(3) && mkdir -p $(3)/in
	python3 tools/equivalence_registers.py prepare --top sqrd_engine --work $(3) --netlist $(1) \
	  --reference-netlist $(2) --libs "$(EQUIV_LIBS)" --clocks core_clk --constants scan_en=0 \
	  --remove-ports scan_out --threads $(EQUIV_REGISTERS_THREADS) --wall $(EQUIV_REGISTERS_WALL) --no-control-rule
	$(call run_registers_job,$(3))
	python3 tools/equivalence_registers.py judge --top sqrd_engine --work $(3) --status "$$(cat $(3)/status)"
endef

# SYNTHESIZED NETLIST
EQUIV_REGISTERS_NETLIST ?= $(ENGINE_NETLIST)
EQUIV_REGISTERS_WORK    ?= build/equiv_registers

check-equiv-registers: $(EQUIV_REGISTERS_NETLIST)
	$(call check_registers,$(EQUIV_REGISTERS_NETLIST),$(EQUIV_REGISTERS_WORK))

# FINAL NETLIST
# The scan chain makes each flop's output a reader of the next flop's scan
# input, which the control rule takes for a hazard even with scan_en held at
# 0, so a stitched netlist is checked with the rule off.
EQUIV_REGISTERS_FINAL_NETLIST ?= $(ENGINE_FINAL_NETLIST)
EQUIV_REGISTERS_FINAL_WORK    ?= build/equiv_registers_final

check-equiv-registers-final: $(EQUIV_REGISTERS_FINAL_NETLIST)
	$(call check_registers,$(EQUIV_REGISTERS_FINAL_NETLIST),$(EQUIV_REGISTERS_FINAL_WORK),--no-control-rule)

SIGNOFF_CHECKS += check-equiv-registers check-equiv-registers-final

# RELEASE 1.1
# The ECO's synthesized and final netlists against the patched RTL, with the
# register record of the ECO's own synthesis. The make of the ECO's partition
# is used whole, because a make that sets only the netlist would rebuild the
# released partition from it when asked for a file of that build. Release
# 1.1 has the column norm unit of release 1.2, and its running norms are
# decided through the same proved copy of the pair sum (RELEASE 1.2 below).
# The synthesized netlist is proved in two jobs through the final netlist, as
# release 1.2's is: in one job the checker's answer on the pair sum varied
# from run to run (all decided in one run, 43 points open in another).
check-equiv-registers-eco: eco-src
	test -f $(ECO_NETLIST) || { echo "no synthesized netlist at $(ECO_NETLIST)"; exit 1; }
	test -f $(ECO_ENGINE_FINAL_NETLIST) || { echo "no final netlist at $(ECO_ENGINE_FINAL_NETLIST)"; exit 1; }
	$(ECO_ENGINE_MAKE) check-equiv-registers-split EQUIV_REGISTERS_NETLIST=$(ECO_NETLIST) \
	  EQUIV_REGISTERS_FINAL_NETLIST=$(ECO_ENGINE_FINAL_NETLIST) EQUIV_REGISTERS_SPLIT_WORK=$(ECO_DIR)/equiv_registers \
	  EQUIV_REGISTERS_CUTS='$(R12_EQUIV_CUTS)'

check-equiv-registers-final-eco: eco-src
	$(ECO_ENGINE_MAKE) check-equiv-registers-final EQUIV_REGISTERS_FINAL_NETLIST=$(ECO_ENGINE_FINAL_NETLIST) \
	  EQUIV_REGISTERS_FINAL_WORK=$(ECO_DIR)/equiv_registers_final EQUIV_REGISTERS_CUTS='$(R12_EQUIV_CUTS)'

ECO_CHECKS += check-equiv-registers-eco check-equiv-registers-final-eco

# RELEASE 1.2
# The running norms read the column norm unit's pair sum, which synthesis
# merges into the adder tree of the norm sum. The reference reads a copy of
# the netlist's own pair sum logic in its place, and that copy is proved
# against both the netlist and the RTL in the same job. Bit 29 of the pair
# sum is a constant zero that neither design holds as a net, so it stays.
# The final netlist of release 1.2 is release 1.1's routed netlist with a
# patch; R12_FINAL_MAKE='$$(ECO_ENGINE_MAKE)' checks another release's netlist.
R12_EQUIV_CUTS    ?= u_column_norm.pair_sum[28:0]@u_column_norm.total
R12_FINAL_NETLIST ?= $(R12_ENGINE_DIR)/6_final.v
R12_FINAL_MAKE    ?= $(R12_ENGINE_MAKE)
R12_FINAL_WORK    ?= $(R12_DIR)/equiv_registers_final

# The synthesized netlist is proved in two jobs, so that no job holds both
# squares trees. The first proves the final netlist against the RTL, as
# check-equiv-registers-final-1_2 does, and the second the synthesized netlist
# against the final netlist. The chain step then requires both passes on the
# same final netlist with the same registers, and equality carries through.
# A job that holds the RTL, the synthesized tree and a copy of the final
# netlist's pair sum together left 39 points open within the budget.
R12_SYNTH_NETLIST ?= $(R12_NETLIST)
R12_WORK          ?= $(R12_DIR)/equiv_registers

check-equiv-registers-1_2: r12-src
	test -f $(R12_SYNTH_NETLIST) || { echo "no synthesized netlist at $(R12_SYNTH_NETLIST)"; exit 1; }
	test -f $(R12_FINAL_NETLIST) || { echo "no final netlist at $(R12_FINAL_NETLIST)"; exit 1; }
	$(R12_ENGINE_MAKE) check-equiv-registers-split EQUIV_REGISTERS_NETLIST=$(R12_SYNTH_NETLIST) \
	  EQUIV_REGISTERS_FINAL_NETLIST=$(R12_FINAL_NETLIST) EQUIV_REGISTERS_SPLIT_WORK=$(R12_WORK) \
	  EQUIV_REGISTERS_CUTS='$(R12_EQUIV_CUTS)'

# Neither netlist is a prerequisite, because the proof must never rebuild one.
EQUIV_REGISTERS_SPLIT_WORK ?= build/equiv_registers_split

check-equiv-registers-split:
	rm -rf $(EQUIV_REGISTERS_SPLIT_WORK)
	$(call check_registers,$(EQUIV_REGISTERS_FINAL_NETLIST),$(EQUIV_REGISTERS_SPLIT_WORK)/final,--no-control-rule)
	$(call check_netlists,$(EQUIV_REGISTERS_NETLIST),$(EQUIV_REGISTERS_FINAL_NETLIST),$(EQUIV_REGISTERS_SPLIT_WORK)/synthesized)
	python3 tools/equivalence_registers.py chain --top sqrd_engine --first $(EQUIV_REGISTERS_SPLIT_WORK)/final \
	  --second $(EQUIV_REGISTERS_SPLIT_WORK)/synthesized --final $(EQUIV_REGISTERS_FINAL_NETLIST) \
	  --netlist $(EQUIV_REGISTERS_NETLIST)

check-equiv-registers-final-1_2: r12-src
	test -f $(R12_FINAL_NETLIST) || { echo "no final netlist at $(R12_FINAL_NETLIST)"; exit 1; }
	$(R12_FINAL_MAKE) check-equiv-registers-final EQUIV_REGISTERS_FINAL_NETLIST=$(R12_FINAL_NETLIST) \
	  EQUIV_REGISTERS_FINAL_WORK=$(R12_FINAL_WORK) EQUIV_REGISTERS_CUTS='$(R12_EQUIV_CUTS)'

# The continuous-integration run stops before routing, so it proves the
# patched netlist. The later stages route, fill and, where timing misses,
# add buffers, which keep its logic.
check-equiv-registers-patch-1_2: r12-src
	$(MAKE) --no-print-directory $(R12_ENGINE_DIR)/2_patch.v
	$(MAKE) --no-print-directory check-equiv-registers-final-1_2 R12_FINAL_NETLIST=$(R12_ENGINE_DIR)/2_patch.v \
	  R12_FINAL_WORK=$(R12_DIR)/equiv_registers_patch

.PHONY: check-equiv-registers check-equiv-registers-final check-equiv-registers-split check-equiv-registers-eco check-equiv-registers-final-eco \
        check-equiv-registers-1_2 check-equiv-registers-final-1_2 check-equiv-registers-patch-1_2

R12_CHECKS += check-equiv-registers-final-1_2 check-equiv-registers-1_2

# RELEASE 1.3
# The same proofs on release 1.3's netlists, with release 1.2's cut on the
# pair sum.
R13_EQUIV_CUTS    ?= $(R12_EQUIV_CUTS)
R13_FINAL_NETLIST ?= $(R13_ENGINE_DIR)/6_final.v
R13_SYNTH_NETLIST ?= $(R13_NETLIST)
R13_WORK          ?= $(R13_DIR)/equiv_registers
R13_FINAL_WORK    ?= $(R13_DIR)/equiv_registers_final

check-equiv-registers-1_3: r13-src
	test -f $(R13_SYNTH_NETLIST) || { echo "no synthesized netlist at $(R13_SYNTH_NETLIST)"; exit 1; }
	test -f $(R13_FINAL_NETLIST) || { echo "no final netlist at $(R13_FINAL_NETLIST)"; exit 1; }
	$(R13_ENGINE_MAKE) check-equiv-registers-split EQUIV_REGISTERS_NETLIST=$(R13_SYNTH_NETLIST) \
	  EQUIV_REGISTERS_FINAL_NETLIST=$(R13_FINAL_NETLIST) EQUIV_REGISTERS_SPLIT_WORK=$(R13_WORK) \
	  EQUIV_REGISTERS_CUTS='$(R13_EQUIV_CUTS)'

check-equiv-registers-final-1_3: r13-src
	test -f $(R13_FINAL_NETLIST) || { echo "no final netlist at $(R13_FINAL_NETLIST)"; exit 1; }
	$(R13_ENGINE_MAKE) check-equiv-registers-final EQUIV_REGISTERS_FINAL_NETLIST=$(R13_FINAL_NETLIST) \
	  EQUIV_REGISTERS_FINAL_WORK=$(R13_FINAL_WORK) EQUIV_REGISTERS_CUTS='$(R13_EQUIV_CUTS)'

.PHONY: check-equiv-registers-1_3 check-equiv-registers-final-1_3

R13_CHECKS += check-equiv-registers-final-1_3 check-equiv-registers-1_3

# The continuous-integration run stops at placement, so it proves the placed
# netlist. The later stages build the clock tree, route, fill and repair
# timing, which keep its logic.
check-equiv-registers-place-1_3: r13-src
	$(MAKE) --no-print-directory r13-engine-place
	$(MAKE) --no-print-directory check-equiv-registers-final-1_3 R13_FINAL_NETLIST=$(R13_ENGINE_DIR)/3_place.v \
	  R13_FINAL_WORK=$(R13_DIR)/equiv_registers_place

.PHONY: check-equiv-registers-place-1_3

# MUTANT SURVIVORS OF RELEASE 1.3
# A survivor that no input sequence shows at the ports is a patch in
# tests/survivors/release_1_3 on release 1.3's copy. The patched RTL is proved
# against release 1.3's synthesized netlist from a reset of core_rst_n, with
# every input free after it and the macros compared at their pins. A later
# reset may then last a single cycle, as in the partition bench's short
# resets. check-equiv-registers-1_3 proves that netlist equal to the unpatched
# RTL register by register, so a pass makes the mutant equal to the design.
# The lane bound patch is equal by construction and the bank enable patch
# changes the store's pins, so the job is seen to pass and to fail. An
# undecided proof fails. R13_MUTANTS_UNSET=chosen_after_reset lets registers
# without a reset power up as the checker chooses, which claims less.
R13_MUTANTS_EQUAL  ?= lane_bound upper_step held_valid_reset norm_valid select_column
R13_MUTANTS_DIFFER ?= store_enable
R13_MUTANTS_WORK   ?= build/survivors_1_4/mutants
R13_MUTANTS_WALL   ?= 1800
R13_MUTANTS_UNSET  ?= fixed

check-mutants-1_3:
	test -f $(R13_SRC)/.complete || { echo "no release 1.3 copy at $(R13_SRC)"; exit 1; }
	test -f $(R13_NETLIST) || { echo "no synthesized netlist at $(R13_NETLIST)"; exit 1; }
	@failed=""; \
	for name in $(R13_MUTANTS_EQUAL) $(R13_MUTANTS_DIFFER); do \
	  expect=equal; \
	  case " $(R13_MUTANTS_DIFFER) " in *" $$name "*) expect=differs;; esac; \
	  python3 tools/mutant_equivalence.py --name $$name --patch tests/survivors/release_1_3/$$name.patch \
	    --source $(R13_SRC) --design designs/sqrd_engine_1_3.json --netlist $(R13_NETLIST) \
	    --stages $(R13_SYNTH)/stages --libs "$(EQUIV_LIBS)" --work $(R13_MUTANTS_WORK)/$$name \
	    --expect $$expect --threads $(EQUIV_REGISTERS_THREADS) --wall $(R13_MUTANTS_WALL) \
	    --unset-registers $(R13_MUTANTS_UNSET) || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT FAIL:$$failed" >&2; exit 1; fi; \
	echo "MUTANT PASS: $(words $(R13_MUTANTS_EQUAL)) equal, $(words $(R13_MUTANTS_DIFFER)) found to differ"

.PHONY: check-mutants-1_3
