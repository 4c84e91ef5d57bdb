R13_TOP_BUILD   := $(R13_DIR)/sqrd_top
R13_TOP_START   := $(ECO_START_TOP)
R13_TOP_SIGNOFF ?= build/signoff/sqrd_top_1_3

# The top keeps its release 1.0 netlist and layout, as in releases 1.1 and
# 1.2. Its stages start from the 1.0 database, put the 1.3 partition abstract
# under every partition instance and time the top through the partition's
# views written from the partition's sign-off parasitics.
R13_PARTITION_BUILD     ?= $(R13_ENGINE_DIR)
R13_PARTITION_SIGNOFF   ?= $(R13_ENGINE_SIGNOFF)
R13_PARTITION_VIEWS_DIR ?= $(R13_DIR)/views/sqrd_engine
R13_PARTITION_LEF := $(R13_PARTITION_VIEWS_DIR)/sqrd_engine.lef
R13_PARTITION_LIB := $(R13_PARTITION_VIEWS_DIR)/sqrd_engine
R13_PARTITION_GDS := $(R13_PARTITION_BUILD)/6_final.gds

r13-partition-views:
	$(MAKE) --no-print-directory partition-views PARTITION_VIEWS_BUILD=$(R13_PARTITION_BUILD) \
	  PARTITION_VIEWS_SIGNOFF=$(R13_PARTITION_SIGNOFF) PARTITION_VIEWS_DIR=$(R13_PARTITION_VIEWS_DIR)

# The release's settings of the top, from flow/sqrd_top.mk.
$(R13_TOP_BUILD)/%: export DESIGN_NAME           = sqrd_top
$(R13_TOP_BUILD)/%: export NUM_CORES             = $(TOP_THREADS)
$(R13_TOP_BUILD)/%: export PLATFORM_DIR          = $(TOP_PLATFORM)
$(R13_TOP_BUILD)/%: export TECH_LEF              = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
$(R13_TOP_BUILD)/%: export SC_LEF                = $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(R13_TOP_BUILD)/%: export CORNERS               = slow fast
$(R13_TOP_BUILD)/%: export SLOW_LIB_FILES        = $(call top_cell_libs,SS) $(R13_PARTITION_LIB)_slow.lib
$(R13_TOP_BUILD)/%: export FAST_LIB_FILES        = $(call top_cell_libs,FF) $(R13_PARTITION_LIB)_fast.lib
$(R13_TOP_BUILD)/%: export SET_RC_TCL            = $(TOP_PLATFORM)/setRC.tcl
$(R13_TOP_BUILD)/%: export SDC_FILE              = $(TOP_SDC)
$(R13_TOP_BUILD)/%: export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
$(R13_TOP_BUILD)/%: export MIN_ROUTING_LAYER     = M2
$(R13_TOP_BUILD)/%: export MAX_ROUTING_LAYER     = M7
$(R13_TOP_BUILD)/%: export MIN_CLK_ROUTING_LAYER = M4
$(R13_TOP_BUILD)/%: export ROUTER_EXTRACT_ARGS  := $(TOP_ROUTER_EXTRACT_ARGS)
$(R13_TOP_BUILD)/%: export KLAYOUT_TECH_FILE     = $(TOP_PLATFORM)/KLayout/asap7.lyt
$(R13_TOP_BUILD)/%: export GDS_FILES             = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                                   $(R13_PARTITION_GDS)

# The stages' own inputs.
$(R13_TOP_BUILD)/%: export RESULTS_DIR        = $(R13_TOP_BUILD)
$(R13_TOP_BUILD)/%: export REPORTS_DIR        = $(R13_TOP_BUILD)/reports
$(R13_TOP_BUILD)/%: export ECO_TOP_START      = $(R13_TOP_START)/6_final.odb
$(R13_TOP_BUILD)/%: export TOP_PARTITION_CELL = sqrd_engine
$(R13_TOP_BUILD)/%: export TOP_PARTITION_LEF  = $(R13_PARTITION_LEF)
$(R13_TOP_BUILD)/%: export ADDITIONAL_LEFS    = $(R13_PARTITION_LEF)

# STAGE KEYS
# The 1.0 top, the partition and its views are summed but are not
# prerequisites, because a prerequisite would be made with the settings
# above. r13-top-final makes them first, each with its own settings.
R13_TOP_DIRS    := $(R13_TOP_BUILD)/keys $(R13_TOP_BUILD)/logs $(R13_TOP_BUILD)/reports
R13_TOP_COMMON  := $(TOP_FLOW)/load.tcl $(TOP_SDC) $(R13_PARTITION_LEF) flow/top_1_3.mk flow/sqrd_top.mk tools/tools.mk
R13_TOP_OUTSIDE := $(R13_TOP_START)/% $(R13_PARTITION_BUILD)/% $(R13_PARTITION_VIEWS_DIR)/%

define r13_top_key
$(R13_TOP_BUILD)/keys/$(1).key: $(filter-out $(R13_TOP_OUTSIDE),$(2)) FORCE | $(R13_TOP_DIRS)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) $(R13_TOP_COMMON) $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) | sed 's/ .*//'; \
	   env | { grep -E '^($(3))=' || true; } | sort; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "top 1.3 $(1): inputs changed"; fi
endef

# $(call r13_top_run,SCRIPT,LOG)
r13_top_run = $(call run_layout,$(TOP_THREADS),$(1),$(R13_TOP_BUILD)/logs/$(2).log) > /dev/null \
              || { tail -n 40 $(R13_TOP_BUILD)/logs/$(2).log; exit 1; }

$(R13_TOP_DIRS):
	mkdir -p $@

# START
$(eval $(call r13_top_key,5_1_start,$(ECO_TOP_FLOW)/start.tcl $(R13_TOP_START)/6_final.odb,TOP_PARTITION_CELL))
$(R13_TOP_BUILD)/5_1_start.odb: $(R13_TOP_BUILD)/keys/5_1_start.key
	$(call r13_top_run,$(ECO_TOP_FLOW)/start.tcl,5_1_start)

# REPAIR
# The top meets timing through the 1.3 views, so the stage writes its input
# unchanged.
$(eval $(call r13_top_key,5_2_repair,$(ECO_TOP_FLOW)/repair.tcl $(R13_TOP_BUILD)/5_1_start.odb,))
$(R13_TOP_BUILD)/5_2_repair.odb: $(R13_TOP_BUILD)/keys/5_2_repair.key
	$(call r13_top_run,$(ECO_TOP_FLOW)/repair.tcl,5_2_repair)

# FINISH
$(eval $(call r13_top_key,6_final,$(ECO_TOP_FLOW)/final.tcl $(ECO_TOP_FLOW)/timing.tcl flow/engine/merge_gds.py \
  $(R13_PARTITION_GDS) $(R13_TOP_BUILD)/5_2_repair.odb,ROUTER_EXTRACT_ARGS|CORNERS|GDS_.*|KLAYOUT_TECH_FILE|ADDITIONAL_LEFS))
$(R13_TOP_BUILD)/6_final.odb: $(R13_TOP_BUILD)/keys/6_final.key
	$(call r13_top_run,$(ECO_TOP_FLOW)/final.tcl,6_final)
	klayout -zz -r flow/engine/merge_gds.py -rd def_file=$(R13_TOP_BUILD)/6_final.def \
	  -rd gds_file=$(R13_TOP_BUILD)/6_final.gds > $(R13_TOP_BUILD)/logs/6_merge.log 2>&1 \
	  || { tail -n 20 $(R13_TOP_BUILD)/logs/6_merge.log; exit 1; }
	$(TOP_CHECK) $(R13_TOP_BUILD)/6_final.def
$(R13_TOP_BUILD)/6_final.def $(R13_TOP_BUILD)/6_final.v $(R13_TOP_BUILD)/6_final.spef \
$(R13_TOP_BUILD)/6_final.gds: $(R13_TOP_BUILD)/6_final.odb
	@test -f $@

# SHIFT MODE
$(eval $(call r13_top_key,6_shift,$(ECO_TOP_FLOW)/shift.tcl $(ECO_TOP_FLOW)/timing.tcl constraints/sqrd_top.shift.sdc \
  $(R13_TOP_BUILD)/6_final.odb,ROUTER_EXTRACT_ARGS|CORNERS))
$(R13_TOP_BUILD)/reports/6_final_shift.summary: $(R13_TOP_BUILD)/keys/6_shift.key
	SDC_FILE=constraints/sqrd_top.shift.sdc $(call r13_top_run,$(ECO_TOP_FLOW)/shift.tcl,6_shift)

# The released partition, the 1.0 top and the partition's views are made
# first, then the stages in a make of their own, as for release 1.1. Made
# below the top, the partition's stage keys would take up the top's settings.
# The partition's views need its finished sign-off run.
r13-top-final: engine-abstract top-final r13-partition-views
	$(MAKE) --no-print-directory r13-top-stages

r13-top-stages: $(R13_TOP_BUILD)/6_final.gds $(R13_TOP_BUILD)/reports/6_final_shift.summary

# SIGN-OFF
signoff-top-1_3: r13-top-final signoff/sqrd_top.power.toml
	signoff run signoff/sqrd_top_1_3.toml $(SIGNOFF_FLAGS)

# FROZEN TOP
# [frozen] of the top's sign-off judges the netlist and ports, because it
# refuses a start DEF whose content equals the final one. This compares the
# DEF and netlist with release 1.0's byte for byte.
R13_FROZEN_START ?= $(R13_TOP_START)

check-top-frozen-1_3: r13-top-final
	@for file in 6_final.def 6_final.v; do \
	  if cmp -s $(R13_FROZEN_START)/$$file $(R13_TOP_BUILD)/$$file; then \
	    echo "top 1.3 frozen: $$file equals release 1.0"; \
	  else \
	    echo "top 1.3 frozen FAIL: $(R13_TOP_BUILD)/$$file differs from $(R13_FROZEN_START)/$$file"; exit 1; \
	  fi; \
	done

.PHONY: r13-partition-views r13-top-final r13-top-stages signoff-top-1_3 check-top-frozen-1_3

R13_CHECKS += check-top-frozen-1_3

# VIEWS
# The hand-off views of release 1.3 and their read-back, as for release 1.2.
# The read-back of the newest release is one of its own checks, with the
# clock gate probe that shows the shift views time the gated registers.
R13_VIEWS_DIR ?= $(R13_DIR)/views
$(eval $(call release_views,1_3,$(R13_VIEWS_DIR),$(R13_PARTITION_VIEWS_DIR),$(R13_PARTITION_BUILD),$(R13_PARTITION_SIGNOFF),$(R13_TOP_BUILD),$(R13_TOP_SIGNOFF),$(R13_FLAT_DIR)))

R13_CHECKS += check-views-1_3 check-views-gate
