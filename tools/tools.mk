SYNTHESIS_TOOL   := gatesyn
ROUTER_TOOL      := laypnr
SIMULATOR_TOOL   := poppy
EQUIVALENCE_TOOL := eqcheck

# SYNTHESIS
# $(call run_synthesis,OUT) with the SYNTH_* settings in the environment.
# The run record makes a run that stopped early fail even where the log looks complete.
define run_synthesis
	$(SYNTHESIS_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -n 40 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-041\|FLOW-042\|PROOF-001' $(1)/synth.log || true
endef

# LAYOUT
# $(call run_layout,THREADS,SCRIPT,LOG)
run_layout = $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(1) -log $(3) $(2)

# TIMING
# The standalone OpenSTA on one thread.
# $(call run_timer,SCRIPT,LOG)
run_timer = sta -no_init -no_splash -threads 1 -exit $(1) > $(2) 2>&1

# SIMULATION
# $(call run_simulation,FILE_LIST,TOP,SEED,LOG)
run_simulation = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# EQUIVALENCE
# $(call run_equivalence,TOP,NETLIST,RTL,LIBS,STAGES,WORK,CLOCKS,CONSTANTS,REMOVED_PORTS)
# The checker refuses paths through links, so the job runs in the real folder
# with its inputs one level below it.
define run_equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(9)) \
	  --findings $(6)/in/reference.found -o $(6)/in/reference.v $(3) > $(6)/reference.log 2>&1 \
	  || { tail -n 20 $(6)/reference.log; exit 1; }
	python3 tools/equivalence_job.py --top $(1) --netlist $(2) --stages $(5) --work $(6) \
	  --libs "$(4)" --clocks "$(7)" --constants "$(8)" --remove-ports "$(9)"
	cd $$(realpath $(6)) && status=0 && { $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1 || status=$$?; }; \
	  tail -n 15 check.log; exit $$status
endef

# ROUTER OPTIONS
# The tree builder spends skew on timing unless it is bounded, and the
# extractor needs its timing mode for coupling to match sign-off's.
TOP_ROUTER_CTS_ARGS     := -max_skew 30
TOP_ROUTER_EXTRACT_ARGS := -for_timing
ROUTER_CTS_ARGS         := -max_skew 30
