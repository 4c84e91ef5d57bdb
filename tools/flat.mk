# FLAT TIMING
FLAT_DIR            ?= build/flat
FLAT_ENGINE_NETLIST ?= $(ENGINE_FINAL_NETLIST)
FLAT_ENGINE_SPEF    ?= $(ENGINE_DIR)/6_final.spef
FLAT_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)
FLAT_TOP_SPEF       ?= $(TOP_BUILD)/6_final.spef
FLAT_ENGINE_VIEW    ?= $(ENGINE_DIR)/abstract/sqrd_engine
FLAT_SDC_DIR        ?= constraints
FLAT_SESSIONS       := $(foreach level,flat view,$(foreach mode,func shift,$(foreach corner,ss ff,$(level)_$(mode)_$(corner))))

check-flat: export FLAT_PLATFORM       := $(PLATFORM_DIR)
check-flat: export FLAT_REPORTS        := $(FLAT_DIR)
check-flat: export FLAT_ENGINE_NETLIST := $(FLAT_ENGINE_NETLIST)
check-flat: export FLAT_ENGINE_SPEF    := $(FLAT_ENGINE_SPEF)
check-flat: export FLAT_TOP_NETLIST    := $(FLAT_TOP_NETLIST)
check-flat: export FLAT_TOP_SPEF       := $(FLAT_TOP_SPEF)
check-flat: export FLAT_ENGINE_VIEW    := $(FLAT_ENGINE_VIEW)

# The eight sessions run side by side on one thread each: the hierarchy flat,
# and the top through the partition's views, in both modes at SS and FF. A
# session that dies without its result line counts as failed, and its log
# tail is shown. The partition ports' slacks of the two are then compared.
check-flat: $(PLATFORM_DONE)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.out $(FLAT_DIR)/*.summary $(FLAT_DIR)/*_ports.txt
	@jobs=""; \
	for session in $(FLAT_SESSIONS); do \
	  level=$${session%%_*}; mode=$${session#*_}; mode=$${mode%_*}; corner=$${session##*_}; \
	  FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/sqrd_top.$$mode.sdc \
	    $(call run_layout,1,scripts/flat_timing.tcl,$(FLAT_DIR)/$$session.log) \
	    > $(FLAT_DIR)/$$session.out 2>&1 & \
	  jobs="$$jobs $$!:$$session"; \
	done; \
	failed=""; \
	for job in $$jobs; do \
	  wait $${job%%:*} || failed="$$failed $${job#*:}"; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  grep '^\(flat\|view\) ' $(FLAT_DIR)/$$session.out || tail -n 20 $(FLAT_DIR)/$$session.out; \
	done; \
	python3 scripts/compare_views.py --reports $(FLAT_DIR) --tolerance 10 --out $(FLAT_DIR)/views.rpt \
	  || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

.PHONY: check-flat

SIGNOFF_CHECKS += check-flat
