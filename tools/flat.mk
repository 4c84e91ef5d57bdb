# FLAT TIMING
FLAT_DIR            ?= build/flat
FLAT_ENGINE_NETLIST ?= $(ENGINE_FINAL_NETLIST)
FLAT_ENGINE_SPEF    ?= $(ENGINE_DIR)/6_final.spef
FLAT_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)
FLAT_TOP_SPEF       ?= $(TOP_BUILD)/6_final.spef
FLAT_SDC_DIR        ?= constraints
FLAT_SESSIONS       := func_ss func_ff shift_ss shift_ff

check-flat: export FLAT_PLATFORM       := $(PLATFORM_DIR)
check-flat: export FLAT_REPORTS        := $(FLAT_DIR)
check-flat: export FLAT_ENGINE_NETLIST := $(FLAT_ENGINE_NETLIST)
check-flat: export FLAT_ENGINE_SPEF    := $(FLAT_ENGINE_SPEF)
check-flat: export FLAT_TOP_NETLIST    := $(FLAT_TOP_NETLIST)
check-flat: export FLAT_TOP_SPEF       := $(FLAT_TOP_SPEF)

# The four sessions run side by side on one thread each. A session that dies
# without its result line counts as failed, and its log tail is shown.
check-flat: $(PLATFORM_DONE)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.out $(FLAT_DIR)/*.summary
	@jobs=""; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/sqrd_top.$$mode.sdc \
	    $(call run_layout,1,scripts/flat_timing.tcl,$(FLAT_DIR)/$$session.log) \
	    > $(FLAT_DIR)/$$session.out 2>&1 & \
	  jobs="$$jobs $$!:$$session"; \
	done; \
	failed=""; \
	for job in $$jobs; do \
	  wait $${job%%:*} || failed="$$failed $${job#*:}"; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  grep '^flat' $(FLAT_DIR)/$$session.out || tail -n 20 $(FLAT_DIR)/$$session.out; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

.PHONY: check-flat

SIGNOFF_CHECKS += check-flat
