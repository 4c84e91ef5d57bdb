# Release 1.4 keeps the 1.3 partition and changes only the top's scan chains.
# Its stages edit the routed release 1.0 top: the partitions go onto the 1.3
# abstract, the chains are cut and given their own ports, and only the
# changed nets are routed again.
R14_TOP_BUILD   := $(R14_DIR)/sqrd_top
R14_TOP_FLOW    := flow/top_1_4
R14_TOP_START   := $(TOP_BUILD)
R14_TOP_SDC     := constraints/sqrd_top_1_4.func.sdc
R14_SHIFT_SDC   := constraints/sqrd_top_1_4.shift.sdc
R14_TOP_THREADS ?= 8

# The top is timed through the partition views written from the partition's
# 1.4 sign-off run.
R14_TOP_VIEWS_DIR  ?= $(R14_PARTITION_VIEWS_DIR)
R14_TOP_VIEWS_MAKE ?= r14-partition-views
R14_PARTITION_LEF  := $(R14_TOP_VIEWS_DIR)/sqrd_engine.lef
R14_PARTITION_LIB  := $(R14_TOP_VIEWS_DIR)/sqrd_engine

$(R14_TOP_BUILD)/%: export DESIGN_NAME           = sqrd_top
$(R14_TOP_BUILD)/%: export NUM_CORES             = $(R14_TOP_THREADS)
$(R14_TOP_BUILD)/%: export PLATFORM_DIR          = $(TOP_PLATFORM)
$(R14_TOP_BUILD)/%: export TECH_LEF              = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
$(R14_TOP_BUILD)/%: export SC_LEF                = $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(R14_TOP_BUILD)/%: export CORNERS               = slow fast
$(R14_TOP_BUILD)/%: export SLOW_LIB_FILES        = $(call top_cell_libs,SS) $(R14_PARTITION_LIB)_slow.lib
$(R14_TOP_BUILD)/%: export FAST_LIB_FILES        = $(call top_cell_libs,FF) $(R14_PARTITION_LIB)_fast.lib
$(R14_TOP_BUILD)/%: export SET_RC_TCL            = $(TOP_PLATFORM)/setRC.tcl
$(R14_TOP_BUILD)/%: export SDC_FILE              = $(R14_TOP_SDC)
$(R14_TOP_BUILD)/%: export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
$(R14_TOP_BUILD)/%: export MIN_ROUTING_LAYER     = M2
$(R14_TOP_BUILD)/%: export MAX_ROUTING_LAYER     = M7
$(R14_TOP_BUILD)/%: export MIN_CLK_ROUTING_LAYER = M4
$(R14_TOP_BUILD)/%: export ROUTER_EXTRACT_ARGS  := $(TOP_ROUTER_EXTRACT_ARGS)
$(R14_TOP_BUILD)/%: export FILL_CELLS            = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(TOP_FILL_CELLS)))
$(R14_TOP_BUILD)/%: export KLAYOUT_TECH_FILE     = $(TOP_PLATFORM)/KLayout/asap7.lyt
$(R14_TOP_BUILD)/%: export GDS_FILES             = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                                   $(R13_PARTITION_GDS)

# The stages' own inputs.
$(R14_TOP_BUILD)/%: export RESULTS_DIR        = $(R14_TOP_BUILD)
$(R14_TOP_BUILD)/%: export REPORTS_DIR        = $(R14_TOP_BUILD)/reports
$(R14_TOP_BUILD)/%: export ECO_TOP_START      = $(R14_TOP_START)/6_final.odb
$(R14_TOP_BUILD)/%: export TOP_PARTITION_CELL = sqrd_engine
$(R14_TOP_BUILD)/%: export TOP_PARTITION_LEF  = $(R14_PARTITION_LEF)
$(R14_TOP_BUILD)/%: export ADDITIONAL_LEFS    = $(R14_PARTITION_LEF)

# SCAN
# Chain ends and port pins. A repeater of an old partition-to-partition net
# is kept where it adds less new wire than SCAN_BUFFER_KEEP_UM to the new
# chain it joins.
$(R14_TOP_BUILD)/%: export SCAN_BUFFER          = BUFx4_ASAP7_75t_R
$(R14_TOP_BUILD)/%: export SCAN_SYNC_PATTERN    = *[./]stage*
$(R14_TOP_BUILD)/%: export SCAN_MAX_FLOPS       = 1644
$(R14_TOP_BUILD)/%: export SCAN_BUFFER_KEEP_UM  = 75
$(R14_TOP_BUILD)/%: export SCAN_EDGE_LAYER      = $(TOP_PIN_LAYER)
$(R14_TOP_BUILD)/%: export SCAN_CROSS_LAYER     = M7
$(R14_TOP_BUILD)/%: export SCAN_PIN_PITCH       = $(TOP_PIN_PITCH)
$(R14_TOP_BUILD)/%: export SCAN_CROSS_PIN_PITCH = 0.128
$(R14_TOP_BUILD)/%: export SCAN_PIN_CORNER      = $(TOP_PIN_CORNER)
$(R14_TOP_BUILD)/%: export SCAN_PIN_LENGTH      = 0.084

# HOLD
# Only the new scan paths are repaired, at FF in shift mode, on placement
# estimates. The estimate takes the long M7 wires of the north and south
# inputs for slow ones, so the buffer at their far end switches later there
# than once extracted: scan_in[35] came out 43 ps under its estimate (+42.3
# against -0.5 ps at a margin of 40 ps, run r14b), so the margin is 60 ps.
$(R14_TOP_BUILD)/%: export SCAN_HOLD_MARGIN = 60

# ROUTING
$(R14_TOP_BUILD)/%: export ROUTING_LAYER_ADJUSTMENT = 0.3

# STAGE KEYS
R14_TOP_DIRS    := $(R14_TOP_BUILD)/keys $(R14_TOP_BUILD)/logs $(R14_TOP_BUILD)/reports
R14_TOP_COMMON  := $(TOP_FLOW)/load.tcl $(R14_TOP_SDC) $(R14_PARTITION_LEF) flow/top_1_4.mk flow/sqrd_top.mk tools/tools.mk
R14_TOP_OUTSIDE := $(R14_TOP_START)/% $(R13_PARTITION_BUILD)/% $(R14_TOP_VIEWS_DIR)/%

define r14_top_key
$(R14_TOP_BUILD)/keys/$(1).key: $(filter-out $(R14_TOP_OUTSIDE),$(2)) FORCE | $(R14_TOP_DIRS)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) $(R14_TOP_COMMON) $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) | sed 's/ .*//'; \
	   env | { grep -E '^($(3))=' || true; } | sort; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "top 1.4 $(1): inputs changed"; fi
endef

# $(call r14_top_run,SCRIPT,LOG)
r14_top_run = $(call run_layout,$(R14_TOP_THREADS),$(1),$(R14_TOP_BUILD)/logs/$(2).log) > /dev/null \
              || { tail -n 40 $(R14_TOP_BUILD)/logs/$(2).log; exit 1; }

R14_TOP_CHECK = $(TOP_CHECK) $(1) && python3 scripts/check_scan_pins.py --def $(1) --chains 36 \
  --lef $(R14_PARTITION_LEF) $(SC_LEF) --edge-layer $(TOP_PIN_LAYER) --cross-layer M7 --pin-pitch $(TOP_PIN_PITCH)

$(R14_TOP_DIRS):
	mkdir -p $@

# START
$(eval $(call r14_top_key,5_1_start,$(ECO_TOP_FLOW)/start.tcl $(R14_TOP_START)/6_final.odb,TOP_PARTITION_CELL))
$(R14_TOP_BUILD)/5_1_start.odb: $(R14_TOP_BUILD)/keys/5_1_start.key
	$(call r14_top_run,$(ECO_TOP_FLOW)/start.tcl,5_1_start)

# SCAN CHAINS AND PORTS
$(eval $(call r14_top_key,5_2_scan,$(R14_TOP_FLOW)/scan.tcl $(R14_TOP_BUILD)/5_1_start.odb,SCAN_.*))
$(R14_TOP_BUILD)/5_2_scan.odb: $(R14_TOP_BUILD)/keys/5_2_scan.key
	$(call r14_top_run,$(R14_TOP_FLOW)/scan.tcl,5_2_scan)

# HOLD ON THE NEW SCAN PATHS
$(eval $(call r14_top_key,5_3_hold,$(R14_TOP_FLOW)/hold.tcl flow/engine_1_2/fillers.tcl $(R14_SHIFT_SDC) \
  $(R14_TOP_BUILD)/5_2_scan.odb,SCAN_.*|CORNERS|DONT_USE_CELLS|.*ROUTING_LAYER))
$(R14_TOP_BUILD)/5_3_hold.odb: $(R14_TOP_BUILD)/keys/5_3_hold.key
	SDC_FILE=$(R14_SHIFT_SDC) $(call r14_top_run,$(R14_TOP_FLOW)/hold.tcl,5_3_hold)

# ROUTING OF THE CHANGED NETS
$(eval $(call r14_top_key,5_4_route,$(R14_TOP_FLOW)/route.tcl $(R14_TOP_BUILD)/5_3_hold.odb,.*ROUTING_LAYER.*))
$(R14_TOP_BUILD)/5_4_route.odb: $(R14_TOP_BUILD)/keys/5_4_route.key
	$(call r14_top_run,$(R14_TOP_FLOW)/route.tcl,5_4_route)

# FINISH
$(eval $(call r14_top_key,6_final,$(R14_TOP_FLOW)/final.tcl $(ECO_TOP_FLOW)/timing.tcl flow/engine/merge_gds.py \
  scripts/check_scan_pins.py $(R13_PARTITION_GDS) $(R14_TOP_BUILD)/5_4_route.odb, \
  ROUTER_EXTRACT_ARGS|CORNERS|GDS_.*|KLAYOUT_TECH_FILE|ADDITIONAL_LEFS|FILL_CELLS))
$(R14_TOP_BUILD)/6_final.odb: $(R14_TOP_BUILD)/keys/6_final.key
	$(call r14_top_run,$(R14_TOP_FLOW)/final.tcl,6_final)
	klayout -zz -r flow/engine/merge_gds.py -rd def_file=$(R14_TOP_BUILD)/6_final.def \
	  -rd gds_file=$(R14_TOP_BUILD)/6_final.gds > $(R14_TOP_BUILD)/logs/6_merge.log 2>&1 \
	  || { tail -n 20 $(R14_TOP_BUILD)/logs/6_merge.log; exit 1; }
	$(call R14_TOP_CHECK,$(R14_TOP_BUILD)/6_final.def)
$(R14_TOP_BUILD)/6_final.def $(R14_TOP_BUILD)/6_final.v $(R14_TOP_BUILD)/6_final.spef \
$(R14_TOP_BUILD)/6_final.gds: $(R14_TOP_BUILD)/6_final.odb
	@test -f $@

# SHIFT MODE
$(eval $(call r14_top_key,6_shift,$(ECO_TOP_FLOW)/shift.tcl $(ECO_TOP_FLOW)/timing.tcl $(R14_SHIFT_SDC) \
  $(R14_TOP_BUILD)/6_final.odb,ROUTER_EXTRACT_ARGS|CORNERS))
$(R14_TOP_BUILD)/reports/6_final_shift.summary: $(R14_TOP_BUILD)/keys/6_shift.key
	SDC_FILE=$(R14_SHIFT_SDC) $(call r14_top_run,$(ECO_TOP_FLOW)/shift.tcl,6_shift)

# The 1.0 top, the 1.3 partition and its views are made first, each with its
# own settings, then the stages in a make of their own.
r14-top-final: engine-abstract top-final $(R14_TOP_VIEWS_MAKE)
	$(MAKE) --no-print-directory r14-top-stages

r14-top-stages: $(R14_TOP_BUILD)/6_final.gds $(R14_TOP_BUILD)/reports/6_final_shift.summary

# SYNTHESIZED NETLIST
# The top is not synthesized again. Its release 1.0 netlist takes the new
# scan ports by script, as the RTL patch does, and stands as the release's
# synthesized netlist.
R14_SYNTH_TOP := $(R14_DIR)/synth_top/sqrd_top.v

$(R14_SYNTH_TOP): $(TOP_NETLIST) scripts/scan_netlist.py
	mkdir -p $(@D)
	python3 scripts/scan_netlist.py --netlist $(TOP_NETLIST) --out $@.new
	mv $@.new $@

r14-synth-top: $(R14_SYNTH_TOP)

# PICTURE
runs/sqrd_top_1_4.png: $(R14_TOP_BUILD)/6_final.odb $(R13_PARTITION_BUILD)/6_final.def $(TOP_FLOW)/picture.py
	PICTURE_DEF=$(R14_TOP_BUILD)/6_final.def PICTURE=$@ \
	  PICTURE_WEST=$(R14_TOP_BUILD)/reports/6_final_west.png \
	  PICTURE_PARTITION_DEF=$(R13_PARTITION_BUILD)/6_final.def \
	  PICTURE_MACRO_LEF=$(TOP_PLATFORM)/lef/fakeram_256x64.lef \
	  TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF="$(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  TOP_PARTITION_LEF=$(R14_PARTITION_LEF) \
	  FILL_CELLS="$(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(TOP_FILL_CELLS)))" \
	  klayout -zz -r $(TOP_FLOW)/picture.py > $(R14_TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(R14_TOP_BUILD)/logs/picture.log; exit 1; }

# SIGN-OFF
R14_TOP_SIGNOFF ?= build/signoff/sqrd_top_1_4

signoff-top-1_4: r14-top-final r14-synth-top signoff/sqrd_top.power.toml
	signoff run signoff/sqrd_top_1_4.toml $(SIGNOFF_FLAGS)

.PHONY: r14-top-final r14-top-stages r14-synth-top signoff-top-1_4

# VIEWS
# The hand-off views of release 1.4: the partition's as release 1.3's, the
# top's from its 1.4 layout and constraints. Their read-back is one of the
# release's own checks, with the clock gate probe.
R14_VIEWS_DIR ?= $(R14_DIR)/views
$(eval $(call release_views,1_4,$(R14_VIEWS_DIR),$(R14_PARTITION_VIEWS_DIR),$(R14_ENGINE_DIR),$(R14_ENGINE_SIGNOFF),$(R14_TOP_BUILD),$(R14_TOP_SIGNOFF),$(R14_FLAT_DIR),constraints/sqrd_top_1_4))

R14_CHECKS += check-views-1_4 check-views-gate
