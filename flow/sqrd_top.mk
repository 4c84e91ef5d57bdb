TOP_BUILD    := build/sqrd_top
TOP_FLOW     := flow/top
TOP_THREADS  ?= 4
TOP_PLATFORM := build/platform/asap7
TOP_LIB_DIR  := $(TOP_PLATFORM)/lib/NLDM

# INPUTS
TOP_NETLIST       ?= build/synth_top/sqrd_top.v
TOP_SDC           ?= constraints/sqrd_top.func.sdc
TOP_PARTITION_LEF ?= build/sqrd_engine/abstract/sqrd_engine.lef
TOP_PARTITION_LIB ?= build/sqrd_engine/abstract/sqrd_engine

top_cell_libs = $(foreach vt,RVT LVT SLVT, \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(TOP_BUILD)/%: export DESIGN_NAME        = sqrd_top
$(TOP_BUILD)/%: export NUM_CORES          = $(TOP_THREADS)
$(TOP_BUILD)/%: export PLATFORM_DIR       = $(TOP_PLATFORM)
$(TOP_BUILD)/%: export TECH_LEF           = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
$(TOP_BUILD)/%: export SC_LEF             = $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(TOP_BUILD)/%: export SLOW_LIB_FILES     = $(call top_cell_libs,SS) $(TOP_PARTITION_LIB)_slow.lib
$(TOP_BUILD)/%: export FAST_LIB_FILES     = $(call top_cell_libs,FF) $(TOP_PARTITION_LIB)_fast.lib
$(TOP_BUILD)/%: export SET_RC_TCL         = $(TOP_PLATFORM)/setRC.tcl
$(TOP_BUILD)/%: export MAKE_TRACKS        = $(TOP_PLATFORM)/openRoad/make_tracks.tcl
$(TOP_BUILD)/%: export TOP_NETLIST        := $(TOP_NETLIST)
$(TOP_BUILD)/%: export SDC_FILE           = $(TOP_SDC)
$(TOP_BUILD)/%: export TOP_PARTITION_LEF  := $(TOP_PARTITION_LEF)
$(TOP_BUILD)/%: export TOP_PARTITION_CELL = sqrd_engine
$(TOP_BUILD)/%: export RESULTS_DIR        = $(TOP_BUILD)
$(TOP_BUILD)/%: export REPORTS_DIR        = $(TOP_BUILD)/reports
$(TOP_BUILD)/%: export TOP_FLOORPLAN_TCL  = $(TOP_BUILD)/floorplan.tcl
$(TOP_BUILD)/%: export TOP_PINS_TCL       = $(TOP_BUILD)/pins.tcl
$(TOP_BUILD)/%: export SCRIPTS_DIR        = scripts

# FLOORPLAN
TOP_RATIO              := 2.0
TOP_MARGIN             := 1.08
TOP_MIN_CHANNEL        := 1.2
TOP_MAX_CHANNEL        := 12.0
TOP_MIN_STRIP          := 15.0
TOP_SPINE_TRACK_USE    := 0.5
TOP_MAX_UTILIZATION    := 0.5
TOP_PIN_LAYER          := M4
TOP_PIN_PITCH          := 0.48
TOP_PIN_CORNER         := 5.0
TOP_BAND_PERIOD_TRACKS := 192
TOP_BAND_TRACKS        := 64
$(TOP_BUILD)/%: export PLACE_SITE        = asap7sc7p5t
$(TOP_BUILD)/%: export MACRO_ROWS_HALO_X = 2
$(TOP_BUILD)/%: export MACRO_ROWS_HALO_Y = 2
$(TOP_BUILD)/%: export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R
$(TOP_BUILD)/%: export TAP_DISTANCE      = 25

# POWER GRID
TOP_M6_PITCH        := 8.64
TOP_M6_STRAP        := 0.416
TOP_M6_SPACING      := 0.096
TOP_M7_STRAP        := 0.544
TOP_M7_CENTRE_VDD   := 1.024 5.12
TOP_M7_CENTRE_VSS   := 3.072 7.168
TOP_M8_STRAP        := 1.6
TOP_M9_STRAP        := 1.6
TOP_MESH_PITCH      := 6.144
TOP_MESH_CENTRE_VDD := 1.536
TOP_MESH_CENTRE_VSS := 4.608
TOP_BUMP_PITCH      := 24.576
TOP_PAD             := 16.0
TOP_SUPPLY_VOLTAGE  := 0.7

# IR DROP ESTIMATE
$(TOP_BUILD)/%: export TOP_SUPPLY_VOLTAGE     := $(TOP_SUPPLY_VOLTAGE)
$(TOP_BUILD)/%: export TOP_PARTITION_POWER_MW = 43.6

# PLACEMENT
$(TOP_BUILD)/%: export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
$(TOP_BUILD)/%: export MIN_ROUTING_LAYER     = M2
$(TOP_BUILD)/%: export MAX_ROUTING_LAYER     = M7
$(TOP_BUILD)/%: export MIN_CLK_ROUTING_LAYER = M4
$(TOP_BUILD)/%: export PLACE_DENSITY         = 0.55
$(TOP_BUILD)/%: export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
$(TOP_BUILD)/%: export SETUP_SLACK_MARGIN    = 0
$(TOP_BUILD)/%: export SCAN_BUFFER           = BUFx4_ASAP7_75t_R
$(TOP_BUILD)/%: export SCAN_BAND_WIDTH       = 8.0
$(TOP_BUILD)/%: export SCAN_SYNC_PATTERN     = *[./]stage*
$(TOP_BUILD)/%: export SCAN_ENABLE_FANOUT    = 24

# CLOCK TREE
$(TOP_BUILD)/%: export CORNERS           = slow fast
$(TOP_BUILD)/%: export CTS_BUF_LIST      = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Sign-off's extraction read hold at the estimate ports 6 ps worse than the
# router's, so a margin of 5 ps left est_data[171] 1.3 ps short at FF.
$(TOP_BUILD)/%: export HOLD_SLACK_MARGIN = 15

# The router's own options for the clock tree and extraction come from the
# tools' make include.
$(TOP_BUILD)/%: export ROUTER_CTS_ARGS     := $(TOP_ROUTER_CTS_ARGS)
$(TOP_BUILD)/%: export ROUTER_EXTRACT_ARGS := $(TOP_ROUTER_EXTRACT_ARGS)

# ROUTING
$(TOP_BUILD)/%: export ROUTING_LAYER_ADJUSTMENT = 0.3

# FINISH
TOP_FILL_CELLS    := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
TOP_PARTITION_GDS ?= build/sqrd_engine/6_final.gds
$(TOP_BUILD)/%: export FILL_CELLS        = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(TOP_FILL_CELLS)))
$(TOP_BUILD)/%: export ADDITIONAL_LEFS   = $(TOP_PARTITION_LEF)
$(TOP_BUILD)/%: export GDS_FILES         = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                           $(TOP_PARTITION_GDS)
$(TOP_BUILD)/%: export KLAYOUT_TECH_FILE = $(TOP_PLATFORM)/KLayout/asap7.lyt

# STAGE KEYS
# A key holds the sums of a stage's inputs and its settings, and is rewritten
# only when that content changes, so a stage reruns on content, not on dates.
TOP_STAGE_DIRS := $(TOP_BUILD)/keys $(TOP_BUILD)/logs $(TOP_BUILD)/reports
TOP_COMMON     := $(TOP_FLOW)/load.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_PARTITION_LEF) \
                  flow/sqrd_top.mk tools/tools.mk

define top_key
$(TOP_BUILD)/keys/$(1).key: $(2) $(TOP_NETLIST) $(TOP_PARTITION_LEF) top-force | $(TOP_STAGE_DIRS) $(PLATFORM_DONE)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) $(TOP_COMMON) $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) | sed 's/ .*//'; \
	   env | grep -E '^($(3))=' | sort; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "top $(1): inputs changed"; fi
endef

top_settings_floorplan := PLACE_SITE|MACRO_ROWS_HALO_.*|TAP_.*|TOP_PARTITION_CELL
top_settings_place     := PLACE_DENSITY|CELL_PAD_.*|SETUP_SLACK_MARGIN|DONT_USE_CELLS|SCAN_.*|.*ROUTING_LAYER
top_settings_cts       := CTS_.*|ROUTER_CTS_ARGS|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|CORNERS
top_settings_route     := .*ROUTING_LAYER.*|HOLD_SLACK_MARGIN
top_settings_final     := FILL_CELLS|GDS_.*|KLAYOUT_TECH_FILE|ADDITIONAL_LEFS|ROUTER_EXTRACT_ARGS

# $(call top_run,SCRIPT,LOG)
top_run = $(call run_layout,$(TOP_THREADS),$(1),$(TOP_BUILD)/logs/$(2).log) > /dev/null \
          || { tail -n 40 $(TOP_BUILD)/logs/$(2).log; exit 1; }

TOP_CHECK = python3 scripts/check_top_floorplan.py --lef $(TOP_PARTITION_LEF) \
  --tech-lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --max-channel $(TOP_MAX_CHANNEL) --max-layer $(MAX_ROUTING_LAYER) --pin-layers $(TOP_PIN_LAYER) \
  --sources $(TOP_BUILD)/power_sources.toml --def

$(TOP_STAGE_DIRS):
	mkdir -p $@

# FLOORPLAN
# The settings of the floorplan scripts are make variables, so the key sums
# their command lines as well.
TOP_PLAN_ARGS = --partition-lef $(TOP_PARTITION_LEF) --cell-lef $(SC_LEF) --netlist $(TOP_NETLIST) \
  --ratio $(TOP_RATIO) --margin $(TOP_MARGIN) --min-channel $(TOP_MIN_CHANNEL) \
  --max-channel $(TOP_MAX_CHANNEL) --min-strip $(TOP_MIN_STRIP) --halo $(MACRO_ROWS_HALO_Y) \
  --spine-track-use $(TOP_SPINE_TRACK_USE) --max-utilization $(TOP_MAX_UTILIZATION) \
  --pin-layer $(TOP_PIN_LAYER) --pin-pitch $(TOP_PIN_PITCH) --pin-corner $(TOP_PIN_CORNER) \
  --band-period-tracks $(TOP_BAND_PERIOD_TRACKS) --band-tracks $(TOP_BAND_TRACKS) \
  --m6-pitch $(TOP_M6_PITCH) --m6-strap $(TOP_M6_STRAP) --m6-spacing $(TOP_M6_SPACING) \
  --m7-strap $(TOP_M7_STRAP) \
  --m7-centre-vdd $(TOP_M7_CENTRE_VDD) --m7-centre-vss $(TOP_M7_CENTRE_VSS) \
  --m8-strap $(TOP_M8_STRAP) --m9-strap $(TOP_M9_STRAP) --mesh-pitch $(TOP_MESH_PITCH) \
  --mesh-centre-vdd $(TOP_MESH_CENTRE_VDD) --mesh-centre-vss $(TOP_MESH_CENTRE_VSS) \
  --bump-pitch $(TOP_BUMP_PITCH) --pad $(TOP_PAD) --supply $(TOP_SUPPLY_VOLTAGE)
$(TOP_BUILD)/%: export TOP_PLAN_ARGS_TEXT = $(TOP_PLAN_ARGS)

$(eval $(call top_key,1_plan,scripts/top_floorplan.py scripts/top_pins.py,TOP_PLAN_ARGS_TEXT))
$(TOP_BUILD)/pins.tcl: $(TOP_BUILD)/keys/1_plan.key
	python3 scripts/top_floorplan.py $(TOP_PLAN_ARGS) --json $(TOP_BUILD)/floorplan.json \
	  --tcl $(TOP_FLOORPLAN_TCL) --sources $(TOP_BUILD)/power_sources.toml \
	  --bumps $(TOP_BUILD)/bumps_ \
	  > $(TOP_BUILD)/reports/1_plan.txt || { cat $(TOP_BUILD)/reports/1_plan.txt; exit 1; }
	python3 scripts/top_pins.py --netlist $(TOP_NETLIST) --floorplan $(TOP_BUILD)/floorplan.json \
	  --tcl $@ --json $(TOP_BUILD)/pins.json >> $(TOP_BUILD)/reports/1_plan.txt \
	  || { cat $(TOP_BUILD)/reports/1_plan.txt; exit 1; }
	cat $(TOP_BUILD)/reports/1_plan.txt

$(eval $(call top_key,2_floorplan,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl scripts/scan_swap.tcl \
  scripts/check_top_floorplan.py $(TOP_BUILD)/pins.tcl $(TOP_FLOORPLAN_TCL),$(top_settings_floorplan)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/keys/2_floorplan.key
	$(call top_run,$(TOP_FLOW)/floorplan.tcl,2_floorplan)
	$(TOP_CHECK) $(TOP_BUILD)/2_floorplan.def

# PLACEMENT
$(eval $(call top_key,3_place,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
  $(TOP_BUILD)/2_floorplan.odb,$(top_settings_place)))
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/keys/3_place.key
	$(call top_run,$(TOP_FLOW)/place.tcl,3_place)
	$(TOP_CHECK) $(TOP_BUILD)/3_place.def

# CLOCK TREE
$(eval $(call top_key,4_cts,$(TOP_FLOW)/cts.tcl $(TOP_BUILD)/3_place.odb,$(top_settings_cts)))
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/keys/4_cts.key
	$(call top_run,$(TOP_FLOW)/cts.tcl,4_cts)

# ROUTING
$(eval $(call top_key,5_route,$(TOP_FLOW)/route.tcl $(TOP_BUILD)/4_cts.odb,$(top_settings_route)))
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/keys/5_route.key
	$(call top_run,$(TOP_FLOW)/route.tcl,5_route)
	$(TOP_CHECK) $(TOP_BUILD)/5_route.def

# FINISH
# The GDS merge is the partition's own script, which takes its cells and LEFs
# from the environment.
$(eval $(call top_key,6_final,$(TOP_FLOW)/final.tcl flow/engine/merge_gds.py $(TOP_PARTITION_GDS) \
  $(TOP_BUILD)/5_route.odb,$(top_settings_final)))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/keys/6_final.key
	$(call top_run,$(TOP_FLOW)/final.tcl,6_final)
	klayout -zz -r flow/engine/merge_gds.py -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd gds_file=$(TOP_BUILD)/6_final.gds > $(TOP_BUILD)/logs/6_merge.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/6_merge.log; exit 1; }
	$(TOP_CHECK) $(TOP_BUILD)/6_final.def

# IR DROP ESTIMATE
$(TOP_BUILD)/reports/3_ir.rpt: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/pins.tcl $(TOP_FLOW)/ir.tcl $(TOP_FLOW)/load.tcl
	$(call top_run,$(TOP_FLOW)/ir.tcl,3_ir)
	grep -A9 'IR report' $(TOP_BUILD)/logs/3_ir.log > $@
	cat $@

# PICTURES
# The router draws no pictures, so KLayout draws them from the DEF: the whole
# die and a detail of the west end of the spine. The partitions are drawn from
# the partition's own DEF, because its abstract is one blockage.
TOP_PARTITION_DEF ?= build/sqrd_engine/6_final.def
$(TOP_BUILD)/reports/%.png $(TOP_BUILD)/reports/%_west.png: $(TOP_BUILD)/%.odb $(TOP_PARTITION_DEF) \
                                                            $(TOP_FLOW)/picture.py
	PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE=$(TOP_BUILD)/reports/$*.png \
	  PICTURE_WEST=$(TOP_BUILD)/reports/$*_west.png PICTURE_PARTITION_DEF=$(TOP_PARTITION_DEF) \
	  PICTURE_MACRO_LEF=$(TOP_PLATFORM)/lef/fakeram_256x64.lef \
	  klayout -zz -r $(TOP_FLOW)/picture.py > $(TOP_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/picture_$*.log; exit 1; }

# TARGETS
.PHONY: top-force top-floorplan top-place top-check top-ir top-cts top-route top-final top-picture \
        top-clean
top-force:

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-check: top-place
	$(TOP_CHECK) $(TOP_BUILD)/3_place.def
top-ir: $(TOP_BUILD)/reports/3_ir.rpt
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-picture: $(TOP_BUILD)/reports/3_place.png
top-clean:
	rm -rf $(TOP_BUILD)

# REPORTS OF A SAVED STAGE
# make top-report STAGE=3_place
top-report: $(TOP_BUILD)/reports/report-$(STAGE)
$(TOP_BUILD)/reports/report-%: top-force
	REPORT_STAGE=$* $(call top_run,$(TOP_FLOW)/report.tcl,report_$*)
	tail -n 12 $(TOP_BUILD)/logs/report_$*.log

# The pictures of the routed top are also kept under runs/.
runs/sqrd_top.png: $(TOP_BUILD)/reports/6_final.png
	cp $< $@
runs/sqrd_top_west.png: $(TOP_BUILD)/reports/6_final_west.png
	cp $< $@
