# FLAT TIMING
# Release 1.1 reads each level as its own sign-off run wrote it, the netlist
# from the final DEF and the SPEF of sign-off's extraction at each corner,
# because the router's SPEF carries about a tenth more wire capacitance. A
# run that did not read the level's present DEF, or has not finished, fails
# the check. Release 1.0 keeps the router's netlists and SPEF that it was
# signed off with (FLAT_PARASITICS = router).
#
# Every release is timed in the standalone OpenSTA, as the view read-back is
# and as sign-off is inside OpenROAD. The router's timer adds a delay where
# one net drives two inputs of a gate, which OpenSTA does not, and it read a
# lane path of release 1.3 3.4 ps worse (runs/flat_opensta.rst).
FLAT_DIR            ?= build/flat
FLAT_PARASITICS     ?= router
FLAT_ENGINE_SIGNOFF ?= build/signoff/sqrd_engine
FLAT_TOP_SIGNOFF    ?= build/signoff/sqrd_top
FLAT_ENGINE_DEF     ?= $(ENGINE_DIR)/6_final.def
FLAT_TOP_DEF        ?= $(TOP_BUILD)/6_final.def
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
flat_spef            = FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SIGNOFF)/parasitics/$${corner^^}.spef \
                       FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$${corner^^}.spef
flat_matches         = python3 scripts/signoff_matches.py $(FLAT_ENGINE_SIGNOFF) $(FLAT_ENGINE_DEF) && \
                       python3 scripts/signoff_matches.py $(FLAT_TOP_SIGNOFF) $(FLAT_TOP_DEF)
else
FLAT_ENGINE_NETLIST ?= $(ENGINE_FINAL_NETLIST)
FLAT_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)
flat_spef            = FLAT_ENGINE_SPEF=$(ENGINE_DIR)/6_final.spef FLAT_TOP_SPEF=$(TOP_BUILD)/6_final.spef
flat_matches         = true
endif
FLAT_ENGINE_VIEW    ?= $(ENGINE_DIR)/abstract/sqrd_engine
FLAT_SDC_DIR        ?= constraints
FLAT_SDC_STEM       ?= $(FLAT_SDC_DIR)/sqrd_top
FLAT_SESSIONS       := $(foreach mode,func shift,$(foreach corner,ss ff,$(foreach level,flat view router,$(level)_$(mode)_$(corner))))
FLAT_JOBS           ?= 6

check-flat: export FLAT_PLATFORM       := $(PLATFORM_DIR)
check-flat: export FLAT_REPORTS        := $(FLAT_DIR)
check-flat: export FLAT_ENGINE_NETLIST := $(FLAT_ENGINE_NETLIST)
check-flat: export FLAT_TOP_NETLIST    := $(FLAT_TOP_NETLIST)
check-flat: export FLAT_ENGINE_VIEW    := $(FLAT_ENGINE_VIEW)

# Twelve sessions run on one thread each, FLAT_JOBS at a time, in both modes
# at SS and FF. OpenSTA times the hierarchy flat (flat_*), as sign-off and the
# view read-back do, and its figures are the flat reference. The router times
# the top through the partition's views (view_*) and the hierarchy flat again
# (router_*): the views were written in its timer, which adds a delay for a
# net that drives two inputs of one gate, so their ports are compared with
# flat timing in that timer. A session that dies without its result line
# counts as failed, and its log tail is shown. A flat session takes about
# 7 to 9 GB, so flat and view sessions alternate in the order.
check-flat: $(PLATFORM_DONE)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.out $(FLAT_DIR)/*.log $(FLAT_DIR)/*.summary $(FLAT_DIR)/*_ports.txt
	$(flat_matches)
	@declare -A names; running=0; failed=""; \
	for session in $(FLAT_SESSIONS); do \
	  level=$${session%%_*}; mode=$${session#*_}; mode=$${mode%_*}; corner=$${session##*_}; \
	  timer=sta; if [ $$level != flat ]; then timer=router; fi; \
	  if [ $$level = router ]; then level=flat; fi; \
	  if [ $$timer = sta ]; then \
	    FLAT_TIMER=sta FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_STEM).$$mode.sdc \
	    $(flat_spef) $(call run_timer,scripts/flat_timing.tcl,$(FLAT_DIR)/$$session.out) & \
	  else \
	    FLAT_TIMER=router FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_STEM).$$mode.sdc \
	    $(flat_spef) $(call run_layout,1,scripts/flat_timing.tcl,$(FLAT_DIR)/$$session.log) > $(FLAT_DIR)/$$session.out 2>&1 & \
	  fi; \
	  names[$$!]=$$session; running=$$((running + 1)); \
	  if [ $$running -ge $(FLAT_JOBS) ]; then \
	    wait -n -p ended || failed="$$failed $${names[$$ended]}"; running=$$((running - 1)); \
	  fi; \
	done; \
	while [ $$running -gt 0 ]; do \
	  wait -n -p ended || failed="$$failed $${names[$$ended]}"; running=$$((running - 1)); \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  grep '^\(flat\|view\|router\) ' $(FLAT_DIR)/$$session.out || tail -n 20 $(FLAT_DIR)/$$session.out; \
	done; \
	python3 scripts/compare_views.py --reports $(FLAT_DIR) --flat-prefix router_ --tolerance 10 \
	  --out $(FLAT_DIR)/views.rpt || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# RELEASE 1.1
# The ECO's levels from their own sign-off runs, and the top through the
# ECO partition's views.
ECO_TOP_SIGNOFF    ?= build/signoff/sqrd_top_eco

check-flat-eco:
	$(MAKE) --no-print-directory check-flat FLAT_DIR=$(ECO_DIR)/flat FLAT_PARASITICS=signoff \
	  FLAT_ENGINE_SIGNOFF=$(ECO_ENGINE_SIGNOFF) FLAT_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
	  FLAT_ENGINE_DEF=$(ECO_ENGINE_DIR)/6_final.def FLAT_TOP_DEF=$(ECO_TOP_BUILD)/6_final.def \
	  FLAT_ENGINE_VIEW=$(ECO_PARTITION_LIB)

.PHONY: check-flat check-flat-eco

SIGNOFF_CHECKS += check-flat
ECO_CHECKS     += check-flat-eco

# RELEASE 1.2
# The 1.2 levels from their own sign-off runs, and the top through the
# partition's views written from sign-off's parasitics, so that both sides
# of the comparison read the same wires. The partition's build, sign-off run
# and views follow PARTITION_VIEWS_BUILD, PARTITION_VIEWS_SIGNOFF and
# PARTITION_VIEWS_DIR (flow/views.mk).
R12_FLAT_DIR         ?= build/release_1_2/sqrd_top/flat
R12_FLAT_ENGINE_VIEW ?= $(PARTITION_VIEWS_DIR)/sqrd_engine

check-flat-1_2:
	$(MAKE) --no-print-directory check-flat FLAT_DIR=$(R12_FLAT_DIR) FLAT_PARASITICS=signoff \
	  FLAT_ENGINE_SIGNOFF=$(PARTITION_VIEWS_SIGNOFF) FLAT_TOP_SIGNOFF=$(R12_TOP_SIGNOFF) \
	  FLAT_ENGINE_DEF=$(PARTITION_VIEWS_BUILD)/6_final.def FLAT_TOP_DEF=$(R12_TOP_BUILD)/6_final.def \
	  FLAT_ENGINE_VIEW=$(R12_FLAT_ENGINE_VIEW)

.PHONY: check-flat-1_2

R12_CHECKS += check-flat-1_2

# RELEASE 1.3
# As for release 1.2, through the 1.3 partition's views.
R13_FLAT_DIR ?= $(R13_TOP_BUILD)/flat

check-flat-1_3:
	$(MAKE) --no-print-directory check-flat FLAT_DIR=$(R13_FLAT_DIR) FLAT_PARASITICS=signoff \
	  FLAT_ENGINE_SIGNOFF=$(R13_PARTITION_SIGNOFF) FLAT_TOP_SIGNOFF=$(R13_TOP_SIGNOFF) \
	  FLAT_ENGINE_DEF=$(R13_PARTITION_BUILD)/6_final.def FLAT_TOP_DEF=$(R13_TOP_BUILD)/6_final.def \
	  FLAT_ENGINE_VIEW=$(R13_PARTITION_LIB)

.PHONY: check-flat-1_3

R13_CHECKS += check-flat-1_3

# RELEASE 1.4
# The partition of release 1.3 from its 1.4 sign-off run, the top of release
# 1.4 with its own constraints.
R14_FLAT_DIR ?= $(R14_TOP_BUILD)/flat

check-flat-1_4:
	$(MAKE) --no-print-directory check-flat FLAT_DIR=$(R14_FLAT_DIR) FLAT_PARASITICS=signoff \
	  FLAT_ENGINE_SIGNOFF=$(R14_ENGINE_SIGNOFF) FLAT_TOP_SIGNOFF=$(R14_TOP_SIGNOFF) \
	  FLAT_ENGINE_DEF=$(R14_ENGINE_DIR)/6_final.def FLAT_TOP_DEF=$(R14_TOP_BUILD)/6_final.def \
	  FLAT_ENGINE_VIEW=$(R14_PARTITION_LIB) FLAT_SDC_STEM=constraints/sqrd_top_1_4

.PHONY: check-flat-1_4

R14_CHECKS += check-flat-1_4
