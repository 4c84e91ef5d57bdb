# REGISTER BY REGISTER
# Sign-off's RTL check leaves the products, squares and norm sums to random
# cycles. Here every flip-flop is cut at its name in both designs, so that the
# next state and clock of each register is a compare point of its own.
# $(call check_registers,NETLIST,WORK,OPTIONS)
EQUIV_REGISTERS_THREADS ?= 4
EQUIV_REGISTERS_WALL    ?= 2400
EQUIV_REGISTERS_POINTS  ?=

define check_registers
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS_TOOL) ref --top sqrd_engine $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/reference.found -o $(2)/in/reference.v $(RTL) > $(2)/reference.log 2>&1 \
	  || { tail -n 20 $(2)/reference.log; exit 1; }
	python3 tools/equivalence_registers.py prepare --top sqrd_engine --work $(2) --netlist $(1) \
	  --libs "$(EQUIV_LIBS)" --clocks core_clk --constants scan_en=0 --remove-ports scan_out \
	  --record $(ENGINE_SYNTH)/registers.tsv --threads $(EQUIV_REGISTERS_THREADS) \
	  --wall $(EQUIV_REGISTERS_WALL) $(3)
	cd $$(realpath $(2)) && status=0 && { $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1 || status=$$?; }; \
	  grep -h 'Verdict' check.log || tail -n 15 check.log; echo $$status > status
	python3 tools/equivalence_registers.py judge --top sqrd_engine --work $(2) \
	  --status "$$(cat $(2)/status)" $(addprefix --points ,$(EQUIV_REGISTERS_POINTS))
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
# released partition from it when asked for a file of that build.
check-equiv-registers-eco: eco-src
	$(ECO_ENGINE_MAKE) check-equiv-registers EQUIV_REGISTERS_WORK=$(ECO_DIR)/equiv_registers

check-equiv-registers-final-eco: eco-src
	$(ECO_ENGINE_MAKE) check-equiv-registers-final EQUIV_REGISTERS_FINAL_NETLIST=$(ECO_ENGINE_FINAL_NETLIST) \
	  EQUIV_REGISTERS_FINAL_WORK=$(ECO_DIR)/equiv_registers_final

ECO_CHECKS += check-equiv-registers-eco check-equiv-registers-final-eco

.PHONY: check-equiv-registers check-equiv-registers-final check-equiv-registers-eco check-equiv-registers-final-eco
