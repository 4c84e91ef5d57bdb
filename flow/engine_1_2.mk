R12_FLOW        := flow/engine_1_2
R12_THREADS     := 8
R12_START_DIR   := $(R12_START_ENGINE)
R12_START_ODB   := $(R12_START_DIR)/6_final.odb
R12_OLD_NETLIST := $(ECO_NETLIST)
R12_PLATFORM    := build/platform/asap7
R12_PATCH       := $(R12_ENGINE_DIR)/eco/patch.tcl

R12_STAGE_DIRS := $(R12_ENGINE_DIR)/keys $(R12_ENGINE_DIR)/logs $(R12_ENGINE_DIR)/reports \
                  $(R12_ENGINE_DIR)/eco $(R12_ENGINE_DIR)/abstract

# DESIGN AND PLATFORM
# The release's settings of flow/sqrd_engine.mk, for the stages that follow
# the routed database. The release's own stage scripts read ENGINE_DIR.
$(R12_ENGINE_DIR)/%: export DESIGN_NAME     := sqrd_engine
$(R12_ENGINE_DIR)/%: export ENGINE_DIR      := $(R12_ENGINE_DIR)
$(R12_ENGINE_DIR)/%: export ENGINE_FLOW     := $(ENGINE_FLOW)
$(R12_ENGINE_DIR)/%: export R12_DIR         := $(R12_ENGINE_DIR)
$(R12_ENGINE_DIR)/%: export R12_FLOW        := $(R12_FLOW)
$(R12_ENGINE_DIR)/%: export R12_START_ODB   := $(R12_START_ODB)
$(R12_ENGINE_DIR)/%: export R12_PATCH       := $(R12_PATCH)
$(R12_ENGINE_DIR)/%: export R12_START_SPEF  := $(R12_START_DIR)/6_final.spef
$(R12_ENGINE_DIR)/%: export PLATFORM_DIR    := $(R12_PLATFORM)
$(R12_ENGINE_DIR)/%: export SDC_FILE        := constraints/sqrd_engine.func.sdc
$(R12_ENGINE_DIR)/%: export SHIFT_SDC_FILE  := constraints/sqrd_engine.shift.sdc
$(R12_ENGINE_DIR)/%: export TECH_LEF        := $(R12_PLATFORM)/lef/asap7_tech_1x_201209.lef
$(R12_ENGINE_DIR)/%: export SC_LEF          := $(foreach vt,R L SL,$(R12_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(R12_ENGINE_DIR)/%: export ADDITIONAL_LEFS := $(R12_PLATFORM)/lef/fakeram_256x64.lef
$(R12_ENGINE_DIR)/%: export CORNERS         := slow fast
$(R12_ENGINE_DIR)/%: export SLOW_LIB_FILES    := $(call engine_libs,SS)
$(R12_ENGINE_DIR)/%: export FAST_LIB_FILES    := $(call engine_libs,FF)
$(R12_ENGINE_DIR)/%: export TYPICAL_LIB_FILES := $(call engine_libs,TT)
$(R12_ENGINE_DIR)/%: export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# PATCH
# A direct load of the patch on a register output cost a path of the
# release 28 ps, so leaves with less than 60 ps of setup slack drive the
# patch through a buffer.
$(R12_ENGINE_DIR)/%: export R12_ISOLATION_SLACK  := 60
$(R12_ENGINE_DIR)/%: export R12_ISOLATION_BUFFER := BUFx2_ASAP7_75t_R

# REPAIR
# The routed patch is repaired only where it misses on extracted wires.
$(R12_ENGINE_DIR)/%: export R12_SETUP_MARGIN       := 0
$(R12_ENGINE_DIR)/%: export R12_HOLD_MARGIN        := 0
$(R12_ENGINE_DIR)/%: export MACRO_HOLD_UNCERTAINTY := 33

# ROUTING
$(R12_ENGINE_DIR)/%: export MIN_ROUTING_LAYER     := M2
$(R12_ENGINE_DIR)/%: export MAX_ROUTING_LAYER     := M5
$(R12_ENGINE_DIR)/%: export MIN_CLK_ROUTING_LAYER := M4
$(R12_ENGINE_DIR)/%: export DETAILED_ROUTE_END_ITERATION := 64

# FINISH
$(R12_ENGINE_DIR)/%: export FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                            DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                            DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
$(R12_ENGINE_DIR)/%: export GDS_FILES := $(foreach vt,R L SL,$(R12_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(R12_ENGINE_DIR)/%: export GDS_ALLOW_EMPTY := fakeram.*
$(R12_ENGINE_DIR)/%: export KLAYOUT_TECH_FILE := $(R12_PLATFORM)/KLayout/asap7.lyt
$(R12_ENGINE_DIR)/%: export ROUTER_EXTRACT_ARGS ?=

# ABSTRACT
$(R12_ENGINE_DIR)/%: export ABSTRACT_SOURCE := 6_final

# STAGE KEYS
# As in the release: a key holds the sums of a stage's inputs and settings.
# The start database and both netlists are made by other builds, so they are
# summed but have no rule here.
R12_COMMON := $(R12_FLOW)/load.tcl constraints/sqrd_engine.func.sdc

define r12_key
$(R12_ENGINE_DIR)/keys/$(1).key: $(2) r12-force | $(R12_STAGE_DIRS)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) $(R12_COMMON) $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) | sed 's/ .*//'; \
	   env | { grep -E '^($(3))=' || true; } | sort; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "r12 $(1): inputs changed"; fi
endef

r12_settings_route  := .*ROUTING_LAYER.*|DETAILED_ROUTE_.*
r12_settings_repair := R12_.*_MARGIN|MACRO_HOLD_UNCERTAINTY|DONT_USE_CELLS|ROUTER_EXTRACT_ARGS
r12_settings_finish := FILL_CELLS|GDS_.*|KLAYOUT_TECH_FILE|ROUTER_EXTRACT_ARGS

# $(call r12_run,SCRIPT,LOG)
r12_run = $(call run_layout,$(R12_THREADS),$(1),$(R12_ENGINE_DIR)/logs/$(2).log) > /dev/null \
          || { tail -n 40 $(R12_ENGINE_DIR)/logs/$(2).log; exit 1; }

$(R12_STAGE_DIRS):
	mkdir -p $@

# CONES
R12_CONE_LEFS := $(foreach vt,R L SL,$(R12_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(R12_PLATFORM)/lef/fakeram_256x64.lef
R12_CONE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(R12_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

$(eval $(call r12_key,1_cones,scripts/eco_cones.py $(R12_OLD_NETLIST) $(R12_NETLIST) $(R12_CONE_LEFS) $(R12_CONE_LIBS),))
$(R12_PATCH): $(R12_ENGINE_DIR)/keys/1_cones.key
	python3 scripts/eco_cones.py --old $(R12_OLD_NETLIST) --new $(R12_NETLIST) \
	  --lef $(R12_CONE_LEFS) --liberty $(R12_CONE_LIBS) \
	  --patch $@ --report $(R12_ENGINE_DIR)/reports/1_cones.txt

# PATCH
# The patch goes into the routed release with its fillers taken out, inside
# one incremental session of the global router.
$(eval $(call r12_key,2_patch,$(R12_FLOW)/patch.tcl $(R12_FLOW)/fillers.tcl $(R12_PATCH) $(R12_START_ODB) $(R12_START_DIR)/6_final.spef,$(r12_settings_route)|R12_ISOLATION_.*))
$(R12_ENGINE_DIR)/2_patch.odb: $(R12_ENGINE_DIR)/keys/2_patch.key
	$(call r12_run,$(R12_FLOW)/patch.tcl,2_patch)

# The patch's netlist, for the register proof of the continuous-integration
# run, which stops before routing.
$(R12_ENGINE_DIR)/2_patch.v: $(R12_ENGINE_DIR)/2_patch.odb $(R12_FLOW)/netlist.tcl
	$(call r12_run,$(R12_FLOW)/netlist.tcl,2_patch_netlist)

# ROUTING
$(eval $(call r12_key,3_route,$(R12_FLOW)/route.tcl $(R12_ENGINE_DIR)/2_patch.odb,$(r12_settings_route)))
$(R12_ENGINE_DIR)/3_route.odb: $(R12_ENGINE_DIR)/keys/3_route.key
	$(call r12_run,$(R12_FLOW)/route.tcl,3_route)

# REPAIR
# The routed patch is extracted and timed at both corners. Only where it
# misses does a round of repair with an incremental route follow.
$(eval $(call r12_key,4_repair,$(R12_FLOW)/extract.tcl $(R12_FLOW)/repair.tcl $(R12_FLOW)/fillers.tcl \
  $(ENGINE_FLOW)/report.tcl $(R12_ENGINE_DIR)/3_route.odb,$(r12_settings_route)|$(r12_settings_repair)))
$(R12_ENGINE_DIR)/4_repair.odb: $(R12_ENGINE_DIR)/keys/4_repair.key
	$(call r12_run,$(R12_FLOW)/extract.tcl,3_extract)
	$(call r12_run,$(R12_FLOW)/repair.tcl,4_repair)

# FINISH
$(eval $(call r12_key,6_final,$(R12_FLOW)/finish.tcl $(ENGINE_FLOW)/report.tcl $(ENGINE_FLOW)/merge_gds.py \
  $(R12_ENGINE_DIR)/4_repair.odb,$(r12_settings_finish)))
$(R12_ENGINE_DIR)/6_final.odb: $(R12_ENGINE_DIR)/keys/6_final.key
	$(call r12_run,$(R12_FLOW)/finish.tcl,6_1_finish)
	klayout -zz -r $(ENGINE_FLOW)/merge_gds.py -rd def_file=$(R12_ENGINE_DIR)/6_final.def \
	  -rd gds_file=$(R12_ENGINE_DIR)/6_final.gds > $(R12_ENGINE_DIR)/logs/6_2_merge.log 2>&1 \
	  || { tail -n 20 $(R12_ENGINE_DIR)/logs/6_2_merge.log; exit 1; }
$(R12_ENGINE_DIR)/6_final.def $(R12_ENGINE_DIR)/6_final.v $(R12_ENGINE_DIR)/6_final_pg.v \
$(R12_ENGINE_DIR)/6_final.spef $(R12_ENGINE_DIR)/6_final.gds: $(R12_ENGINE_DIR)/6_final.odb
	@test -f $@

# SHIFT MODE
$(eval $(call r12_key,6_shift,$(ENGINE_FLOW)/shift.tcl $(ENGINE_FLOW)/load.tcl constraints/sqrd_engine.shift.sdc \
  $(R12_ENGINE_DIR)/6_final.odb,ROUTER_EXTRACT_ARGS))
$(R12_ENGINE_DIR)/reports/6_final_shift.summary: $(R12_ENGINE_DIR)/keys/6_shift.key
	$(call r12_run,$(ENGINE_FLOW)/shift.tcl,6_3_shift)

# ABSTRACT
# The release's abstract stage, each corner in a session of its own.
$(eval $(call r12_key,7_abstract,$(ENGINE_FLOW)/abstract.tcl $(ENGINE_FLOW)/load.tcl $(R12_ENGINE_DIR)/6_final.odb,ABSTRACT_SOURCE|ROUTER_EXTRACT_ARGS))
$(R12_ENGINE_DIR)/abstract/sqrd_engine.lef: $(R12_ENGINE_DIR)/keys/7_abstract.key
	$(call r12_run,$(ENGINE_FLOW)/abstract.tcl,7_abstract_lef)
	for corner in slow fast typical; do \
	  ABSTRACT_CORNER=$$corner CORNERS=$$corner \
	  $(call r12_run,$(ENGINE_FLOW)/abstract.tcl,7_abstract_$$corner) || exit 1; \
	done

# PICTURE
# The new and changed cells are drawn over the routed partition.
R12_ECO_CELLS := $(R12_ENGINE_DIR)/reports/2_patch.txt $(R12_ENGINE_DIR)/reports/4_repair.txt

$(R12_ENGINE_DIR)/reports/6_final_eco.png: $(R12_ENGINE_DIR)/6_final.def $(R12_FLOW)/image.py $(R12_ECO_CELLS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_CELLS="$(R12_ECO_CELLS)" \
	  klayout -zz -r $(R12_FLOW)/image.py > $(R12_ENGINE_DIR)/logs/image_6_final_eco.log 2>&1 \
	  || { tail -n 20 $(R12_ENGINE_DIR)/logs/image_6_final_eco.log; exit 1; }
$(R12_ENGINE_DIR)/reports/2_patch.txt $(R12_ENGINE_DIR)/2_patch.def: $(R12_ENGINE_DIR)/2_patch.odb
	@test -f $@
$(R12_ENGINE_DIR)/reports/4_repair.txt: $(R12_ENGINE_DIR)/4_repair.odb
	@test -f $@

runs/sqrd_engine_1_2_eco.png: $(R12_ENGINE_DIR)/reports/6_final_eco.png
	cp $< $@

# FIGURES
# The ECO's cone, patch, repair, routing and timing figures, from the stage
# reports, beside the release's own summary.
R12_FIGURE_INPUTS := $(addprefix $(R12_ENGINE_DIR)/reports/,1_cones.txt 2_patch.txt 4_repair.txt \
                       6_final.summary 6_final.corners 6_final_shift.summary)

$(R12_ENGINE_DIR)/reports/figures.txt: $(R12_FLOW)/figures.py $(R12_FIGURE_INPUTS) $(R12_START_DIR)/reports/6_final.summary
	python3 $(R12_FLOW)/figures.py --start $(R12_START_DIR)/reports --build $(R12_ENGINE_DIR) --out $@
$(R12_ENGINE_DIR)/reports/1_cones.txt: $(R12_PATCH)
	@test -f $@
$(R12_ENGINE_DIR)/reports/6_final.summary $(R12_ENGINE_DIR)/reports/6_final.corners: $(R12_ENGINE_DIR)/6_final.odb
	@test -f $@

# TARGETS
.PHONY: r12-force r12-engine-patch r12-engine-patch-netlist r12-engine-route r12-engine-final r12-engine-abstract r12-engine-picture \
        r12-engine-figures r12-engine-clean
r12-force:

r12-engine-patch: $(R12_ENGINE_DIR)/2_patch.odb
r12-engine-patch-netlist: $(R12_ENGINE_DIR)/2_patch.v
r12-engine-route: $(R12_ENGINE_DIR)/3_route.odb
r12-engine-final: $(R12_ENGINE_DIR)/6_final.odb $(R12_ENGINE_DIR)/reports/6_final_shift.summary
r12-engine-abstract: $(R12_ENGINE_DIR)/abstract/sqrd_engine.lef
r12-engine-picture: runs/sqrd_engine_1_2_eco.png
r12-engine-figures: $(R12_ENGINE_DIR)/reports/figures.txt
r12-engine-clean:
	rm -rf $(R12_ENGINE_DIR)
