ENGINE_DIR      := build/sqrd_engine
ENGINE_FLOW     := flow/engine
ENGINE_THREADS  ?= 8
ENGINE_NETLIST  ?= build/synth_engine/sqrd_engine.v
ENGINE_PLATFORM ?= build/platform/asap7

ENGINE_STAGE_DIRS := $(ENGINE_DIR)/keys $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports \
                     $(ENGINE_DIR)/floorplan $(ENGINE_DIR)/abstract

# DESIGN AND PLATFORM
$(ENGINE_DIR)/%: export DESIGN_NAME     := sqrd_engine
$(ENGINE_DIR)/%: export ENGINE_DIR      := $(ENGINE_DIR)
$(ENGINE_DIR)/%: export ENGINE_FLOW     := $(ENGINE_FLOW)
$(ENGINE_DIR)/%: export SCRIPTS_DIR     := scripts
$(ENGINE_DIR)/%: export PLATFORM_DIR    := $(ENGINE_PLATFORM)
$(ENGINE_DIR)/%: export NETLIST         := $(ENGINE_NETLIST)
$(ENGINE_DIR)/%: export SDC_FILE        := constraints/sqrd_engine.func.sdc
$(ENGINE_DIR)/%: export SHIFT_SDC_FILE  := constraints/sqrd_engine.shift.sdc
$(ENGINE_DIR)/%: export TECH_LEF        := $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef
$(ENGINE_DIR)/%: export SC_LEF          := $(foreach vt,R L SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(ENGINE_DIR)/%: export ADDITIONAL_LEFS := $(ENGINE_PLATFORM)/lef/fakeram_256x64.lef
$(ENGINE_DIR)/%: export CORNERS         := slow fast

# The store macro has a typical view only, so the same file serves every corner.
engine_libs = $(foreach vt,RVT LVT SLVT,\
                $(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                          OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                          SEQ_$(vt)_$(1)_nldm_220123.lib,\
                  $(ENGINE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
              $(ENGINE_PLATFORM)/lib/NLDM/fakeram_256x64.lib
$(ENGINE_DIR)/%: export SLOW_LIB_FILES    := $(call engine_libs,SS)
$(ENGINE_DIR)/%: export FAST_LIB_FILES    := $(call engine_libs,FF)
$(ENGINE_DIR)/%: export TYPICAL_LIB_FILES := $(call engine_libs,TT)

$(ENGINE_DIR)/%: export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# FLOORPLAN
$(ENGINE_DIR)/%: export CORE_UTILIZATION := 53
$(ENGINE_DIR)/%: export CORE_GROWTH      := 0.09
$(ENGINE_DIR)/%: export CORE_MARGIN_X    := 0.432
$(ENGINE_DIR)/%: export CORE_MARGIN_Y    := 2.16
$(ENGINE_DIR)/%: export PLACE_SITE       := asap7sc7p5t
$(ENGINE_DIR)/%: export MACRO_PLACE_HALO := 1.08
$(ENGINE_DIR)/%: export MACRO_STACK_GAP  := 0.48
$(ENGINE_DIR)/%: export IO_PLACER_V      := M5
$(ENGINE_DIR)/%: export IO_PIN_STEP      := 4

# TAPS
$(ENGINE_DIR)/%: export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
$(ENGINE_DIR)/%: export TAP_DISTANCE  := 25

# POWER GRID
$(ENGINE_DIR)/%: export PDN_RAIL_WIDTH   := 0.018
$(ENGINE_DIR)/%: export PDN_M5_WIDTH     := 0.12
$(ENGINE_DIR)/%: export PDN_M5_SPACING   := 0.072
$(ENGINE_DIR)/%: export PDN_M5_PITCH     := 2.7
$(ENGINE_DIR)/%: export PDN_M5_OFFSET    := 1.08

# PLACEMENT
$(ENGINE_DIR)/%: export PLACE_DENSITY      := 0.60
$(ENGINE_DIR)/%: export SCAN_CHAINS        := 4
$(ENGINE_DIR)/%: export SCAN_SYNC_PATTERN  := *.stage?0?*
$(ENGINE_DIR)/%: export SCAN_ENABLE_FANOUT := 24
$(ENGINE_DIR)/%: export SCAN_BAND_HEIGHT   := 5.4
$(ENGINE_DIR)/%: export SCAN_BUFFER        := BUFx4_ASAP7_75t_R
$(ENGINE_DIR)/%: export SETUP_SLACK_MARGIN := 0
$(ENGINE_DIR)/%: export ROUTER_PLACE_ARGS  ?=

# CLOCK TREE
$(ENGINE_DIR)/%: export CTS_BUF_LIST       := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
$(ENGINE_DIR)/%: export CTS_ROOT_BUF       := BUFx12_ASAP7_75t_R
$(ENGINE_DIR)/%: export CTS_CLUSTER_SIZE   := 20
$(ENGINE_DIR)/%: export CTS_CLUSTER_DIAMETER := 40
$(ENGINE_DIR)/%: export ROUTER_CTS_ARGS    ?=
$(ENGINE_DIR)/%: export HOLD_SLACK_MARGIN  := 15
$(ENGINE_DIR)/%: export HOLD_REPAIR_ARGS   ?=
$(ENGINE_DIR)/%: export MACRO_HOLD_UNCERTAINTY := 33

# ROUTING
$(ENGINE_DIR)/%: export MIN_ROUTING_LAYER      := M2
$(ENGINE_DIR)/%: export MAX_ROUTING_LAYER      := M5
$(ENGINE_DIR)/%: export MIN_CLK_ROUTING_LAYER  := M4
$(ENGINE_DIR)/%: export ROUTING_LAYER_ADJUSTMENT := 0.25
$(ENGINE_DIR)/%: export DETAILED_ROUTE_END_ITERATION := 64

# FINISH
$(ENGINE_DIR)/%: export FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                        DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                        DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
$(ENGINE_DIR)/%: export GDS_FILES := $(foreach vt,R L SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ENGINE_DIR)/%: export GDS_ALLOW_EMPTY := fakeram.*
$(ENGINE_DIR)/%: export KLAYOUT_TECH_FILE := $(ENGINE_PLATFORM)/KLayout/asap7.lyt
$(ENGINE_DIR)/%: export ROUTER_EXTRACT_ARGS ?=

# ABSTRACT
ABSTRACT_SOURCE ?= 6_final
$(ENGINE_DIR)/%: export ABSTRACT_SOURCE := $(ABSTRACT_SOURCE)

# STAGE KEYS
# A key holds the sums of a stage's inputs and its settings. It is rewritten
# only when that content changes, so a stage reruns on content, not on dates.
ENGINE_COMMON := $(ENGINE_FLOW)/load.tcl $(ENGINE_NETLIST) constraints/sqrd_engine.func.sdc

define engine_key
$(ENGINE_DIR)/keys/$(1).key: $(2) engine-force | $(ENGINE_STAGE_DIRS)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) $(ENGINE_COMMON) $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) | sed 's/ .*//'; \
	   env | { grep -E '^($(3))=' || true; } | sort; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

engine_settings_floorplan := CORE_.*|PLACE_SITE|MACRO_.*|IO_PLACER_V|IO_PIN_STEP|PDN_M5_.*|TAP_.*
engine_settings_taps      := TAP_.*|MACRO_PLACE_HALO
engine_settings_pdn       := PDN_.*
engine_settings_place     := PLACE_DENSITY|SCAN_.*|SETUP_SLACK_MARGIN|DONT_USE_CELLS|ROUTER_PLACE_ARGS
engine_settings_cts       := CTS_.*|ROUTER_CTS_ARGS|[A-Z_]*HOLD_[A-Z_]*|SETUP_SLACK_MARGIN
engine_settings_route     := [A-Z_]*ROUTING_LAYER[A-Z_]*|DETAILED_ROUTE_.*|[A-Z_]*HOLD_[A-Z_]*
engine_settings_finish    := FILL_CELLS|GDS_.*|KLAYOUT_TECH_FILE|ROUTER_EXTRACT_ARGS

# $(call engine_run,SCRIPT,LOG)
engine_run = $(call run_layout,$(ENGINE_THREADS),$(1),$(ENGINE_DIR)/logs/$(2).log) > /dev/null \
             || { tail -n 40 $(ENGINE_DIR)/logs/$(2).log; exit 1; }

$(ENGINE_STAGE_DIRS):
	mkdir -p $@

# FLOORPLAN
# ENGINE_FLOORPLAN_SOURCE names the floorplan folder of an earlier build (die,
# core, macro places and pins). An ECO sets it, so that the outline and the
# pins are copied from there and cannot move with the new netlist.
ENGINE_FLOORPLAN_SOURCE ?=
ENGINE_FLOORPLAN_FILES  := floorplan.json floorplan.tcl pins.tcl

ifeq ($(ENGINE_FLOORPLAN_SOURCE),)
$(eval $(call engine_key,1_plan,scripts/engine_floorplan.py scripts/engine_pins.py $(ENGINE_NETLIST) $(PLATFORM_DONE),$(engine_settings_floorplan)))
$(ENGINE_DIR)/floorplan/pins.tcl: $(ENGINE_DIR)/keys/1_plan.key
	python3 scripts/engine_floorplan.py --netlist $(ENGINE_NETLIST) --platform $(ENGINE_PLATFORM) \
	  --utilization $(CORE_UTILIZATION) --growth $(CORE_GROWTH) \
	  --margin-x $(CORE_MARGIN_X) --margin-y $(CORE_MARGIN_Y) --halo $(MACRO_PLACE_HALO) \
	  --stack-gap $(MACRO_STACK_GAP) --tap-distance $(TAP_DISTANCE) --tap-cell $(TAP_CELL_NAME) --out $(ENGINE_DIR)/floorplan \
	  | tee $(ENGINE_DIR)/reports/1_plan.txt
	python3 scripts/engine_pins.py --netlist $(ENGINE_NETLIST) --floorplan $(ENGINE_DIR)/floorplan/floorplan.json \
	  --step $(IO_PIN_STEP) --strap-width $(PDN_M5_WIDTH) --strap-spacing $(PDN_M5_SPACING) \
	  --strap-pitch $(PDN_M5_PITCH) --strap-offset $(PDN_M5_OFFSET) --out $@ \
	  | tee -a $(ENGINE_DIR)/reports/1_plan.txt

ENGINE_PLAN_OUTPUTS := $(ENGINE_DIR)/floorplan/pins.tcl
else
$(eval $(call engine_key,1_plan,$(addprefix $(ENGINE_FLOORPLAN_SOURCE)/,$(ENGINE_FLOORPLAN_FILES)) $(ENGINE_NETLIST) $(PLATFORM_DONE),))
$(ENGINE_DIR)/floorplan/pins.tcl: $(ENGINE_DIR)/keys/1_plan.key
	cp $(addprefix $(ENGINE_FLOORPLAN_SOURCE)/,$(ENGINE_FLOORPLAN_FILES)) $(ENGINE_DIR)/floorplan/
	echo "floorplan copied from $(ENGINE_FLOORPLAN_SOURCE)" | tee $(ENGINE_DIR)/reports/1_plan.txt

# No setting of this build describes a copied outline, so the next key sums it.
ENGINE_PLAN_OUTPUTS := $(ENGINE_DIR)/floorplan/pins.tcl $(ENGINE_DIR)/floorplan/floorplan.tcl
$(ENGINE_DIR)/floorplan/floorplan.tcl: $(ENGINE_DIR)/floorplan/pins.tcl
	@test -f $@
endif

$(eval $(call engine_key,2_1_floorplan,$(ENGINE_FLOW)/floorplan.tcl $(ENGINE_PLAN_OUTPUTS),$(engine_settings_floorplan)))
$(ENGINE_DIR)/2_1_floorplan.odb: $(ENGINE_DIR)/keys/2_1_floorplan.key
	$(call engine_run,$(ENGINE_FLOW)/floorplan.tcl,2_1_floorplan)

$(eval $(call engine_key,2_2_scan,$(ENGINE_FLOW)/scan_swap.tcl scripts/scan_swap.tcl $(ENGINE_DIR)/2_1_floorplan.odb,))
$(ENGINE_DIR)/2_2_scan.odb: $(ENGINE_DIR)/keys/2_2_scan.key
	$(call engine_run,$(ENGINE_FLOW)/scan_swap.tcl,2_2_scan)

$(eval $(call engine_key,2_3_taps,$(ENGINE_FLOW)/taps.tcl $(ENGINE_DIR)/2_2_scan.odb,$(engine_settings_taps)))
$(ENGINE_DIR)/2_3_taps.odb: $(ENGINE_DIR)/keys/2_3_taps.key
	$(call engine_run,$(ENGINE_FLOW)/taps.tcl,2_3_taps)

$(eval $(call engine_key,2_4_pdn,$(ENGINE_FLOW)/pdn.tcl $(ENGINE_DIR)/2_3_taps.odb,$(engine_settings_pdn)))
$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/keys/2_4_pdn.key
	$(call engine_run,$(ENGINE_FLOW)/pdn.tcl,2_4_pdn)

# PLACEMENT
$(eval $(call engine_key,3_1_global,$(ENGINE_FLOW)/place_global.tcl $(ENGINE_DIR)/2_floorplan.odb,$(engine_settings_place)))
$(ENGINE_DIR)/3_1_global.odb: $(ENGINE_DIR)/keys/3_1_global.key
	$(call engine_run,$(ENGINE_FLOW)/place_global.tcl,3_1_global)

$(eval $(call engine_key,3_2_stitch,$(ENGINE_FLOW)/scan_stitch.tcl scripts/scan_stitch.tcl $(ENGINE_DIR)/3_1_global.odb,$(engine_settings_place)))
$(ENGINE_DIR)/3_2_stitch.odb: $(ENGINE_DIR)/keys/3_2_stitch.key
	$(call engine_run,$(ENGINE_FLOW)/scan_stitch.tcl,3_2_stitch)

$(eval $(call engine_key,3_3_repair,$(ENGINE_FLOW)/place_repair.tcl $(ENGINE_DIR)/3_2_stitch.odb,$(engine_settings_place)))
$(ENGINE_DIR)/3_3_repair.odb: $(ENGINE_DIR)/keys/3_3_repair.key
	$(call engine_run,$(ENGINE_FLOW)/place_repair.tcl,3_3_repair)

$(eval $(call engine_key,3_4_detail,$(ENGINE_FLOW)/place_detail.tcl $(ENGINE_DIR)/3_3_repair.odb,$(engine_settings_place)))
$(ENGINE_DIR)/3_place.odb: $(ENGINE_DIR)/keys/3_4_detail.key
	$(call engine_run,$(ENGINE_FLOW)/place_detail.tcl,3_4_detail)
$(ENGINE_DIR)/3_place.def $(ENGINE_DIR)/3_place.v: $(ENGINE_DIR)/3_place.odb
	@test -f $@

# CLOCK TREE
$(eval $(call engine_key,4_cts,$(ENGINE_FLOW)/cts.tcl $(ENGINE_DIR)/3_place.odb,$(engine_settings_cts)))
$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/keys/4_cts.key
	$(call engine_run,$(ENGINE_FLOW)/cts.tcl,4_cts)

# ROUTING
$(eval $(call engine_key,5_1_grt,$(ENGINE_FLOW)/global_route.tcl $(ENGINE_DIR)/4_cts.odb,$(engine_settings_route)))
$(ENGINE_DIR)/5_1_grt.odb: $(ENGINE_DIR)/keys/5_1_grt.key
	$(call engine_run,$(ENGINE_FLOW)/global_route.tcl,5_1_grt)

$(eval $(call engine_key,5_2_route,$(ENGINE_FLOW)/detail_route.tcl $(ENGINE_DIR)/5_1_grt.odb,$(engine_settings_route)))
$(ENGINE_DIR)/5_route.odb: $(ENGINE_DIR)/keys/5_2_route.key
	$(call engine_run,$(ENGINE_FLOW)/detail_route.tcl,5_2_route)

# FINISH
$(eval $(call engine_key,6_final,$(ENGINE_FLOW)/finish.tcl $(ENGINE_FLOW)/merge_gds.py $(ENGINE_DIR)/5_route.odb,$(engine_settings_finish)))
$(ENGINE_DIR)/6_final.odb: $(ENGINE_DIR)/keys/6_final.key
	$(call engine_run,$(ENGINE_FLOW)/finish.tcl,6_1_finish)
	klayout -zz -r $(ENGINE_FLOW)/merge_gds.py -rd def_file=$(ENGINE_DIR)/6_final.def \
	  -rd gds_file=$(ENGINE_DIR)/6_final.gds > $(ENGINE_DIR)/logs/6_2_merge.log 2>&1 \
	  || { tail -n 20 $(ENGINE_DIR)/logs/6_2_merge.log; exit 1; }
$(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/6_final.v $(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/6_final.odb
	@test -f $@

# The flow repairs with scan_en free, which covers the shift paths. This
# session times the final database in shift mode as a check of that.
$(ENGINE_DIR)/reports/6_final_shift.summary: $(ENGINE_DIR)/6_final.odb $(ENGINE_FLOW)/shift.tcl \
                                             constraints/sqrd_engine.shift.sdc
	$(call engine_run,$(ENGINE_FLOW)/shift.tcl,6_3_shift)

# ABSTRACT
# Each Liberty view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
$(eval $(call engine_key,7_abstract,$(ENGINE_FLOW)/abstract.tcl $(ENGINE_DIR)/$(ABSTRACT_SOURCE).odb,ABSTRACT_SOURCE|ROUTER_EXTRACT_ARGS))
$(ENGINE_DIR)/abstract/sqrd_engine.lef: $(ENGINE_DIR)/keys/7_abstract.key
	$(call engine_run,$(ENGINE_FLOW)/abstract.tcl,7_abstract_lef)
	for corner in slow fast typical; do \
	  ABSTRACT_CORNER=$$corner CORNERS=$$corner \
	  $(call engine_run,$(ENGINE_FLOW)/abstract.tcl,7_abstract_$$corner) || exit 1; \
	done

# PICTURE
# The router draws no pictures, so KLayout draws the image from the DEF.
$(ENGINE_DIR)/reports/%.png: $(ENGINE_DIR)/%.def $(ENGINE_FLOW)/image.py
	IMAGE_DEF=$< IMAGE_OUT=$@ klayout -zz -r $(ENGINE_FLOW)/image.py > $(ENGINE_DIR)/logs/image_$*.log 2>&1 \
	  || { tail -n 20 $(ENGINE_DIR)/logs/image_$*.log; exit 1; }

# The picture of the routed partition is also kept under runs/.
runs/sqrd_engine.png: $(ENGINE_DIR)/reports/6_final.png
	cp $< $@

# TARGETS
.PHONY: engine-force engine-floorplan engine-place engine-check-floorplan engine-cts engine-route \
        engine-final engine-abstract engine-picture engine-clean
engine-force:

engine-floorplan: $(ENGINE_DIR)/2_floorplan.odb
engine-place: $(ENGINE_DIR)/3_place.odb
engine-check-floorplan: engine-place
	python3 scripts/check_floorplan.py --def $(ENGINE_DIR)/3_place.def \
	  --floorplan $(ENGINE_DIR)/floorplan/floorplan.json --settings flow/sqrd_engine.mk \
	  --platform $(ENGINE_PLATFORM)
engine-cts: $(ENGINE_DIR)/4_cts.odb
engine-route: $(ENGINE_DIR)/5_route.odb
engine-final: $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/reports/6_final_shift.summary
engine-abstract: $(ENGINE_DIR)/abstract/sqrd_engine.lef
engine-picture: $(ENGINE_DIR)/reports/3_place.png
engine-clean:
	rm -rf $(ENGINE_DIR)
