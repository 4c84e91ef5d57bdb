VIEWS_DIR     ?= build/views
VIEWS_FLOW    := flow/views
VIEWS_THREADS ?= 1
VIEWS_LOGS    := $(VIEWS_DIR)/logs
ENGINE_VIEWS  := $(VIEWS_DIR)/sqrd_engine
TOP_VIEWS     := $(VIEWS_DIR)/sqrd_top
VIEWS_MODES   := func shift
VIEWS_CORNERS := slow fast typical

VIEWS_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call views_run,SCRIPT,LOG)
views_run = $(call run_layout,$(VIEWS_THREADS),$(1),$(VIEWS_LOGS)/$(2).log) > /dev/null \
            || { tail -n 40 $(VIEWS_LOGS)/$(2).log; exit 1; }

# The router's extractor reads about a tenth more wire capacitance than
# sign-off's from the same rules, which cost the partition 5.5 ps of setup
# against sign-off. The SPEF views are therefore extracted by OpenROAD from the
# final DEF, as sign-off extracts them, and the SDC views are resolved in
# OpenSTA there too.
# $(call views_timer,SCRIPT,LOG)
views_timer = openroad -no_init -no_splash -exit $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
              || { tail -n 40 $(VIEWS_LOGS)/$(2).log; exit 1; }

# The clock gates' SE pins are left at X (flow/views/gates.tcl) in the modes
# that hold scan_en at 1.
# $(call views_open_gates,MODE)
VIEWS_SCAN_MODES := shift
views_open_gates  = $(if $(filter $(VIEWS_SCAN_MODES),$(1)),1,0)

ENGINE_VIEW_FILES := $(addprefix $(ENGINE_VIEWS)/sqrd_engine,.gds .lef .v _pg.v _slow.spef _fast.spef \
                       $(foreach mode,$(VIEWS_MODES),.$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))
TOP_VIEW_FILES    := $(addprefix $(TOP_VIEWS)/sqrd_top,.gds .lef .v _pg.v _slow.spef _fast.spef \
                       $(foreach mode,$(VIEWS_MODES),.$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

$(ENGINE_VIEWS) $(TOP_VIEWS) $(VIEWS_LOGS):
	mkdir -p $@

$(VIEWS_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)

# PARTITION
# The GDS, LEF and Liberty views are the ones that the partition's flow wrote.
$(ENGINE_VIEWS)/sqrd_engine.gds: $(ENGINE_DIR)/6_final.gds | $(ENGINE_VIEWS)
	cp $< $@

$(ENGINE_VIEWS)/sqrd_engine.lef: $(ENGINE_DIR)/abstract/sqrd_engine.lef | $(ENGINE_VIEWS)
	cp $< $@

$(ENGINE_VIEWS)/sqrd_engine_%.lib: $(ENGINE_DIR)/abstract/sqrd_engine.lef | $(ENGINE_VIEWS)
	cp $(ENGINE_DIR)/abstract/sqrd_engine_$*.lib $@

$(ENGINE_VIEWS)/sqrd_engine.v $(ENGINE_VIEWS)/sqrd_engine_pg.v &: $(ENGINE_DIR)/6_final.odb $(VIEWS_FLOW)/layout.tcl \
                                                                 | $(ENGINE_VIEWS) $(VIEWS_LOGS)
	VIEWS_DB=$< VIEWS_PREFIX=$(ENGINE_VIEWS)/sqrd_engine $(call views_run,$(VIEWS_FLOW)/layout.tcl,sqrd_engine_layout)

$(ENGINE_VIEWS)/sqrd_engine_slow.spef $(ENGINE_VIEWS)/sqrd_engine_fast.spef &: $(ENGINE_DIR)/6_final.odb \
                                                 $(VIEWS_FLOW)/spef.tcl | $(ENGINE_VIEWS) $(VIEWS_LOGS)
	VIEWS_DEF=$(ENGINE_DIR)/6_final.def VIEWS_PREFIX=$(ENGINE_VIEWS)/sqrd_engine VIEWS_LEFS="$(VIEWS_LEFS)" \
	  $(call views_timer,$(VIEWS_FLOW)/spef.tcl,sqrd_engine_spef)

$(ENGINE_VIEWS)/%: export SLOW_LIB_FILES := $(call engine_libs,SS)
$(ENGINE_VIEWS)/%: export FAST_LIB_FILES := $(call engine_libs,FF)
$(ENGINE_VIEWS)/sqrd_engine.%.sdc: constraints/sqrd_engine.%.sdc $(ENGINE_VIEWS)/sqrd_engine_slow.spef \
                                   $(VIEWS_FLOW)/sdc.tcl $(VIEWS_FLOW)/gates.tcl $(VIEWS_FLOW)/sdc_check.tcl
	VIEWS_DEF=$(ENGINE_DIR)/6_final.def VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_SPEF=$(ENGINE_VIEWS)/sqrd_engine_slow.spef \
	  VIEWS_SDC=$< VIEWS_SDC_OUT=$@ VIEWS_OPEN_GATES=$(call views_open_gates,$*) \
	  $(call views_timer,$(VIEWS_FLOW)/sdc.tcl,sqrd_engine_sdc_$*)
	tclsh $(VIEWS_FLOW)/sdc_check.tcl $@ || { rm -f $@; exit 1; }

# TOP
$(TOP_VIEWS)/sqrd_top.gds: $(TOP_BUILD)/6_final.gds | $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/sqrd_top.v $(TOP_VIEWS)/sqrd_top_pg.v $(TOP_VIEWS)/sqrd_top.lef &: $(TOP_BUILD)/6_final.odb \
                                                     $(VIEWS_FLOW)/layout.tcl | $(TOP_VIEWS) $(VIEWS_LOGS)
	VIEWS_DB=$< VIEWS_PREFIX=$(TOP_VIEWS)/sqrd_top VIEWS_LEF=$(TOP_VIEWS)/sqrd_top.lef VIEWS_OPEN_LAYERS=M7 \
	  $(call views_run,$(VIEWS_FLOW)/layout.tcl,sqrd_top_layout)

$(TOP_VIEWS)/sqrd_top_slow.spef $(TOP_VIEWS)/sqrd_top_fast.spef &: $(TOP_BUILD)/6_final.odb $(ENGINE_VIEWS)/sqrd_engine.lef \
                                   $(ENGINE_VIEWS)/sqrd_engine_slow.lib $(VIEWS_FLOW)/spef.tcl | $(TOP_VIEWS) $(VIEWS_LOGS)
	VIEWS_DEF=$(TOP_BUILD)/6_final.def VIEWS_PREFIX=$(TOP_VIEWS)/sqrd_top VIEWS_LEFS="$(VIEWS_LEFS) $(ENGINE_VIEWS)/sqrd_engine.lef" \
	  $(call views_timer,$(VIEWS_FLOW)/spef.tcl,sqrd_top_spef)

# The top reads each partition through the partition's Liberty views.
$(TOP_VIEWS)/%: export SLOW_LIB_FILES    := $(call top_cell_libs,SS) $(ENGINE_VIEWS)/sqrd_engine_slow.lib
$(TOP_VIEWS)/%: export FAST_LIB_FILES    := $(call top_cell_libs,FF) $(ENGINE_VIEWS)/sqrd_engine_fast.lib
$(TOP_VIEWS)/%: export TYPICAL_LIB_FILES := $(call top_cell_libs,TT) $(ENGINE_VIEWS)/sqrd_engine_typical.lib

$(TOP_VIEWS)/sqrd_top.%.sdc: constraints/sqrd_top.%.sdc $(TOP_VIEWS)/sqrd_top_slow.spef $(ENGINE_VIEWS)/sqrd_engine.lef \
                             $(ENGINE_VIEWS)/sqrd_engine_slow.lib $(ENGINE_VIEWS)/sqrd_engine_fast.lib \
                             $(VIEWS_FLOW)/sdc.tcl $(VIEWS_FLOW)/gates.tcl $(VIEWS_FLOW)/sdc_check.tcl
	VIEWS_DEF=$(TOP_BUILD)/6_final.def VIEWS_LEFS="$(VIEWS_LEFS) $(ENGINE_VIEWS)/sqrd_engine.lef" \
	  VIEWS_SPEF=$(TOP_VIEWS)/sqrd_top_slow.spef VIEWS_SDC=$< VIEWS_SDC_OUT=$@ VIEWS_OPEN_GATES=$(call views_open_gates,$*) \
	  $(call views_timer,$(VIEWS_FLOW)/sdc.tcl,sqrd_top_sdc_$*)
	tclsh $(VIEWS_FLOW)/sdc_check.tcl $@ || { rm -f $@; exit 1; }

# One session a corner, as for the partition's views.
$(TOP_VIEWS)/sqrd_top_%.lib: constraints/sqrd_top.func.sdc $(TOP_VIEWS)/sqrd_top_slow.spef \
                             $(ENGINE_VIEWS)/sqrd_engine_%.lib $(VIEWS_FLOW)/liberty.tcl | $(VIEWS_LOGS)
	VIEWS_DB=$(TOP_BUILD)/6_final.odb VIEWS_SPEF=$(TOP_VIEWS)/sqrd_top_slow.spef VIEWS_SDC=$< \
	  VIEWS_CORNER=$* VIEWS_VIEW_SDC=$(VIEWS_LOGS)/sqrd_top.view.$*.sdc VIEWS_LIB=$@ \
	  $(call views_run,$(VIEWS_FLOW)/liberty.tcl,sqrd_top_liberty_$*)

# READ-BACK
# Each level is timed in OpenSTA from its own views alone, the top through
# the partition's Liberty views, and the hierarchy flat with the partitions'
# netlist and SPEF.
READBACK_DIR      := $(VIEWS_DIR)/readback
# The read-back sessions of a release run READBACK_JOBS at a time. A flat
# session takes about 7 GB.
READBACK_JOBS ?= 4
READBACK_SESSIONS := $(foreach level,engine top flat,$(foreach mode,$(VIEWS_MODES),$(level)_$(mode)_slow $(level)_$(mode)_fast))
VIEWS_ENGINE_REPORT ?= build/signoff/sqrd_engine/report.json
VIEWS_TOP_REPORT    ?= build/signoff/sqrd_top/report.json
VIEWS_TOLERANCE_NS  := 0.002

readback_corner = $(if $(filter %_slow,$(1)),SS,FF)
readback_mode   = $(word 2,$(subst _, ,$(1)))
readback_run    = rm -f $(READBACK_DIR)/$(2).result && READBACK_LEVEL=$(1) READBACK_MODE=$(call readback_mode,$(2)) \
                  READBACK_CORNER=$(lastword $(subst _, ,$(2))) READBACK_VIEWS=$(VIEWS_DIR) READBACK_OUT=$(READBACK_DIR) \
                  READBACK_LIBS="$(3)" sta -no_init -no_splash -exit $(VIEWS_FLOW)/readback.tcl \
                  > $(READBACK_DIR)/$(2).log 2>&1 || { tail -n 20 $(READBACK_DIR)/$(2).log; exit 1; }

$(READBACK_DIR):
	mkdir -p $@

$(READBACK_DIR)/engine_%.result: $(ENGINE_VIEW_FILES) $(VIEWS_FLOW)/readback.tcl | $(READBACK_DIR)
	$(call readback_run,engine,engine_$*,$(call engine_libs,$(call readback_corner,$*)))

$(READBACK_DIR)/top_%.result: $(TOP_VIEW_FILES) $(ENGINE_VIEW_FILES) $(VIEWS_FLOW)/readback.tcl | $(READBACK_DIR)
	$(call readback_run,top,top_$*,$(call top_cell_libs,$(call readback_corner,$*)) \
	  $(ENGINE_VIEWS)/sqrd_engine_$(lastword $(subst _, ,$*)).lib)

$(READBACK_DIR)/flat_%.result: $(TOP_VIEW_FILES) $(ENGINE_VIEW_FILES) $(VIEWS_FLOW)/readback.tcl | $(READBACK_DIR)
	$(call readback_run,flat,flat_$*,$(call engine_libs,$(call readback_corner,$*)))

# The comparison fails on a figure that is missing, unparsed or more than
# 2 ps from sign-off's or the flat check's.
check-views: $(addprefix $(READBACK_DIR)/,$(addsuffix .result,$(READBACK_SESSIONS))) $(VIEWS_FLOW)/compare.tcl
	for sdc in $(filter %.sdc,$(ENGINE_VIEW_FILES) $(TOP_VIEW_FILES)); do \
	  tclsh $(VIEWS_FLOW)/sdc_check.tcl $$sdc || exit 1; \
	done
	tclsh $(VIEWS_FLOW)/compare.tcl $(READBACK_DIR) $(VIEWS_ENGINE_REPORT) $(VIEWS_TOP_REPORT) $(FLAT_DIR) \
	  $(VIEWS_TOLERANCE_NS) | tee $(READBACK_DIR)/compare.txt

# TARGETS
.PHONY: views views-engine views-top views-clean check-views

views-engine: $(ENGINE_VIEW_FILES)
views-top: $(TOP_VIEW_FILES)
views: views-engine views-top
	@cd $(VIEWS_DIR) && ls -l sqrd_engine sqrd_top
views-clean:
	rm -rf $(VIEWS_DIR)

# PARTITION VIEWS FROM SIGN-OFF'S PARASITICS
# The partition's Liberty views are written from the netlist and SPEF that
# sign-off wrote from the final DEF, because the router's extraction carries
# about a tenth more wire capacitance and the top would otherwise be timed on
# other wires than flat timing reads. PARTITION_VIEWS_BUILD names a
# partition's build folder and PARTITION_VIEWS_SIGNOFF a sign-off run on its
# DEF, whole or --only slack.
R12_VIEWS_DIR           ?= build/release_1_2/views
PARTITION_VIEWS_BUILD   ?= build/release_1_2/sqrd_engine
PARTITION_VIEWS_SIGNOFF ?= build/signoff/sqrd_engine_1_2
PARTITION_VIEWS_DIR     ?= $(R12_VIEWS_DIR)/sqrd_engine
PARTITION_VIEWS_FLOW    := flow/engine_views
PARTITION_VIEWS_THREADS ?= 4
PARTITION_VIEWS_CORNERS := slow fast typical
PARTITION_VIEW_FILES    := $(PARTITION_VIEWS_DIR)/sqrd_engine.lef \
                           $(foreach corner,$(PARTITION_VIEWS_CORNERS),$(PARTITION_VIEWS_DIR)/sqrd_engine_$(corner).lib)

$(PARTITION_VIEWS_DIR)/%: export SLOW_LIB_FILES    := $(call engine_libs,SS)
$(PARTITION_VIEWS_DIR)/%: export FAST_LIB_FILES    := $(call engine_libs,FF)
$(PARTITION_VIEWS_DIR)/%: export TYPICAL_LIB_FILES := $(call engine_libs,TT)
$(PARTITION_VIEWS_DIR)/%: export VIEWS_LEFS        := $(VIEWS_LEFS)
$(PARTITION_VIEWS_DIR)/%: export VIEWS_OUT         := $(PARTITION_VIEWS_DIR)
$(PARTITION_VIEWS_DIR)/%: export VIEWS_SIGNOFF     := $(PARTITION_VIEWS_SIGNOFF)
$(PARTITION_VIEWS_DIR)/%: export VIEWS_SDC         := constraints/sqrd_engine.func.sdc

# The partition and sign-off files are summed, not made, so that this stage
# never starts a partition build or a sign-off run.
PARTITION_VIEWS_INPUTS := $(addprefix $(PARTITION_VIEWS_BUILD)/,6_final.odb 6_final.def) \
                          $(addprefix $(PARTITION_VIEWS_SIGNOFF)/,layout/final.v parasitics/SS.spef \
                            parasitics/FF.spef parasitics/TT.spef) \
                          $(wildcard $(PARTITION_VIEWS_FLOW)/*.tcl) constraints/sqrd_engine.func.sdc \
                          $(call engine_libs,SS) $(call engine_libs,FF) $(call engine_libs,TT) $(VIEWS_LEFS)

$(PARTITION_VIEWS_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(PARTITION_VIEWS_INPUTS),$(PARTITION_VIEWS_THREADS))

# One session a corner, because with several corners loaded the fast view
# takes the slow clock-to-output.
$(PARTITION_VIEW_FILES) &: $(PARTITION_VIEWS_DIR)/inputs.sha256
	python3 scripts/signoff_matches.py $(PARTITION_VIEWS_SIGNOFF) $(PARTITION_VIEWS_BUILD)/6_final.def
	mkdir -p $(PARTITION_VIEWS_DIR)/logs
	rm -f $(PARTITION_VIEW_FILES)
	VIEWS_DB=$(PARTITION_VIEWS_BUILD)/6_final.odb \
	  $(call run_layout,$(PARTITION_VIEWS_THREADS),$(PARTITION_VIEWS_FLOW)/lef.tcl,$(PARTITION_VIEWS_DIR)/logs/lef.log) \
	  > /dev/null || { tail -n 40 $(PARTITION_VIEWS_DIR)/logs/lef.log; exit 1; }
	for corner in $(PARTITION_VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner \
	    $(call run_layout,$(PARTITION_VIEWS_THREADS),$(PARTITION_VIEWS_FLOW)/liberty.tcl,$(PARTITION_VIEWS_DIR)/logs/liberty_$$corner.log) \
	    > /dev/null || { tail -n 40 $(PARTITION_VIEWS_DIR)/logs/liberty_$$corner.log; exit 1; }; \
	  grep -h '^views:' $(PARTITION_VIEWS_DIR)/logs/liberty_$$corner.log; \
	done

.PHONY: partition-views
partition-views: $(PARTITION_VIEW_FILES)

# RELEASE VIEWS
# $(call release_views,RELEASE,VIEWS_DIR,PARTITION_VIEWS_DIR,ENGINE_BUILD,ENGINE_SIGNOFF,TOP_BUILD,TOP_SIGNOFF,FLAT_DIR[,TOP_SDC])
# writes a release's hand-off views from its builds and each level's own
# sign-off run (views-RELEASE) and reads them back against those runs and the
# flat check (check-views-RELEASE). The SPEF views are sign-off's parasitics,
# and the top's Liberty views read the top's sign-off SPEF through the
# partition's views. The builds and sign-off folders are summed, not made.
# Where PARTITION_VIEWS_DIR is not VIEWS_DIR/sqrd_engine, the partition's LEF
# and Liberty views are copied from it. The last five folders are read in
# recipes only, so they can be passed as $$(NAME) when their make file is read
# after this one. TOP_SDC is the stem of the top's mode SDCs, by default
# constraints/sqrd_top.

# $(call views_run_to,SCRIPT,LOG) and $(call views_timer_to,SCRIPT,LOG), with LOG a path
views_run_to   = $(call run_layout,$(VIEWS_THREADS),$(1),$(2)) > /dev/null || { tail -n 40 $(2); exit 1; }
views_timer_to = openroad -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# $(call views_readback,LEVEL,SESSION,LIBS,VIEWS_DIR)
views_readback = rm -f $(4)/readback/$(2).result && READBACK_LEVEL=$(1) READBACK_MODE=$(call readback_mode,$(2)) \
                 READBACK_CORNER=$(lastword $(subst _, ,$(2))) READBACK_VIEWS=$(4) READBACK_OUT=$(4)/readback \
                 READBACK_LIBS="$(3)" sta -no_init -no_splash -exit $(VIEWS_FLOW)/readback.tcl \
                 > $(4)/readback/$(2).log 2>&1 || { tail -n 20 $(4)/readback/$(2).log; exit 1; }

sqrd_engine_view_files = $(addprefix $(1)/sqrd_engine,.gds .lef .v _pg.v _slow.spef _fast.spef \
                           $(foreach mode,$(VIEWS_MODES),.$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))
sqrd_top_view_files    = $(addprefix $(1)/sqrd_top,.gds .lef .v _pg.v _slow.spef _fast.spef \
                           $(foreach mode,$(VIEWS_MODES),.$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

define release_views
views_$(1)_engine_files := $(call sqrd_engine_view_files,$(2)/sqrd_engine)
views_$(1)_top_files    := $(call sqrd_top_view_files,$(2)/sqrd_top)

$(2)/sqrd_engine $(2)/sqrd_top $(2)/logs $(2)/readback:
	mkdir -p $$@

$(2)/logs/sqrd_engine.sha256: FORCE | $(2)/logs
	$$(call stamp,$$@,$$(addprefix $(4)/,6_final.odb 6_final.def 6_final.gds) \
	  $$(addprefix $(5)/,report.json parasitics/SS.spef parasitics/FF.spef),)

$(2)/logs/sqrd_top.sha256: FORCE | $(2)/logs
	$$(call stamp,$$@,$$(addprefix $(6)/,6_final.odb 6_final.def 6_final.gds) \
	  $$(addprefix $(7)/,report.json parasitics/SS.spef parasitics/FF.spef parasitics/TT.spef),)

$(2)/%: export PLATFORM_DIR := $(PLATFORM_DIR)

# PARTITION
$(2)/sqrd_engine/%: export SLOW_LIB_FILES := $(call engine_libs,SS)
$(2)/sqrd_engine/%: export FAST_LIB_FILES := $(call engine_libs,FF)

$(if $(filter $(3),$(2)/sqrd_engine),,
$(2)/sqrd_engine/sqrd_engine.lef: $(3)/sqrd_engine.lef | $(2)/sqrd_engine
	cp $$< $$@

$(2)/sqrd_engine/sqrd_engine_%.lib: $(3)/sqrd_engine_%.lib | $(2)/sqrd_engine
	cp $$< $$@
)

$(2)/sqrd_engine/sqrd_engine.gds: $(2)/logs/sqrd_engine.sha256 | $(2)/sqrd_engine
	cp $(4)/6_final.gds $$@

$(2)/sqrd_engine/sqrd_engine.v $(2)/sqrd_engine/sqrd_engine_pg.v &: $(2)/logs/sqrd_engine.sha256 \
                                                                   $(VIEWS_FLOW)/layout.tcl | $(2)/sqrd_engine
	VIEWS_DB=$(4)/6_final.odb VIEWS_PREFIX=$(2)/sqrd_engine/sqrd_engine \
	  $$(call views_run_to,$(VIEWS_FLOW)/layout.tcl,$(2)/logs/sqrd_engine_layout.log)

$(2)/sqrd_engine/sqrd_engine_slow.spef $(2)/sqrd_engine/sqrd_engine_fast.spef &: $(2)/logs/sqrd_engine.sha256 \
                                                                               | $(2)/sqrd_engine
	python3 scripts/signoff_matches.py $(5) $(4)/6_final.def
	cp $(5)/parasitics/SS.spef $(2)/sqrd_engine/sqrd_engine_slow.spef
	cp $(5)/parasitics/FF.spef $(2)/sqrd_engine/sqrd_engine_fast.spef

$(2)/sqrd_engine/sqrd_engine.%.sdc: constraints/sqrd_engine.%.sdc $(2)/sqrd_engine/sqrd_engine_slow.spef \
                                    $(VIEWS_FLOW)/sdc.tcl $(VIEWS_FLOW)/gates.tcl $(VIEWS_FLOW)/sdc_check.tcl
	VIEWS_DEF=$(4)/6_final.def VIEWS_LEFS="$(VIEWS_LEFS)" \
	  VIEWS_SPEF=$(2)/sqrd_engine/sqrd_engine_slow.spef VIEWS_SDC=$$< VIEWS_SDC_OUT=$$@ \
	  VIEWS_OPEN_GATES=$$(call views_open_gates,$$*) \
	  $$(call views_timer_to,$(VIEWS_FLOW)/sdc.tcl,$(2)/logs/sqrd_engine_sdc_$$*.log)
	tclsh $(VIEWS_FLOW)/sdc_check.tcl $$@ || { rm -f $$@; exit 1; }

# TOP
$(2)/sqrd_top/sqrd_top.gds: $(2)/logs/sqrd_top.sha256 | $(2)/sqrd_top
	cp $(6)/6_final.gds $$@

$(2)/sqrd_top/sqrd_top.v $(2)/sqrd_top/sqrd_top_pg.v $(2)/sqrd_top/sqrd_top.lef &: $(2)/logs/sqrd_top.sha256 \
                                                                                 $(VIEWS_FLOW)/layout.tcl | $(2)/sqrd_top
	VIEWS_DB=$(6)/6_final.odb VIEWS_PREFIX=$(2)/sqrd_top/sqrd_top VIEWS_LEF=$(2)/sqrd_top/sqrd_top.lef \
	  VIEWS_OPEN_LAYERS=M7 $$(call views_run_to,$(VIEWS_FLOW)/layout.tcl,$(2)/logs/sqrd_top_layout.log)

$(2)/sqrd_top/sqrd_top_slow.spef $(2)/sqrd_top/sqrd_top_fast.spef &: $(2)/logs/sqrd_top.sha256 | $(2)/sqrd_top
	python3 scripts/signoff_matches.py $(7) $(6)/6_final.def
	cp $(7)/parasitics/SS.spef $(2)/sqrd_top/sqrd_top_slow.spef
	cp $(7)/parasitics/FF.spef $(2)/sqrd_top/sqrd_top_fast.spef

$(2)/sqrd_top/%: export SLOW_LIB_FILES    := $(call top_cell_libs,SS) $(2)/sqrd_engine/sqrd_engine_slow.lib
$(2)/sqrd_top/%: export FAST_LIB_FILES    := $(call top_cell_libs,FF) $(2)/sqrd_engine/sqrd_engine_fast.lib
$(2)/sqrd_top/%: export TYPICAL_LIB_FILES := $(call top_cell_libs,TT) $(2)/sqrd_engine/sqrd_engine_typical.lib

$(2)/sqrd_top/sqrd_top.%.sdc: $(or $(9),constraints/sqrd_top).%.sdc $(2)/sqrd_top/sqrd_top_slow.spef \
                              $(2)/sqrd_engine/sqrd_engine.lef $(2)/sqrd_engine/sqrd_engine_slow.lib \
                              $(2)/sqrd_engine/sqrd_engine_fast.lib $(VIEWS_FLOW)/sdc.tcl $(VIEWS_FLOW)/gates.tcl \
                              $(VIEWS_FLOW)/sdc_check.tcl
	VIEWS_DEF=$(6)/6_final.def VIEWS_LEFS="$(VIEWS_LEFS) $(2)/sqrd_engine/sqrd_engine.lef" \
	  VIEWS_SPEF=$(2)/sqrd_top/sqrd_top_slow.spef VIEWS_SDC=$$< VIEWS_SDC_OUT=$$@ \
	  VIEWS_OPEN_GATES=$$(call views_open_gates,$$*) \
	  $$(call views_timer_to,$(VIEWS_FLOW)/sdc.tcl,$(2)/logs/sqrd_top_sdc_$$*.log)
	tclsh $(VIEWS_FLOW)/sdc_check.tcl $$@ || { rm -f $$@; exit 1; }

# One session a corner, each with sign-off's SPEF of its corner.
$(2)/sqrd_top/sqrd_top_%.lib: $(or $(9),constraints/sqrd_top).func.sdc $(2)/logs/sqrd_top.sha256 \
                              $(2)/sqrd_engine/sqrd_engine_%.lib $(VIEWS_FLOW)/liberty.tcl | $(2)/sqrd_top
	VIEWS_DB=$(6)/6_final.odb \
	  VIEWS_SPEF=$(7)/parasitics/$$(if $$(filter slow,$$*),SS,$$(if $$(filter fast,$$*),FF,TT)).spef \
	  VIEWS_SDC=$$< VIEWS_CORNER=$$* VIEWS_VIEW_SDC=$(2)/logs/sqrd_top.view.$$*.sdc VIEWS_LIB=$$@ \
	  $$(call views_run_to,$(VIEWS_FLOW)/liberty.tcl,$(2)/logs/sqrd_top_liberty_$$*.log)

# READ-BACK
$(2)/readback/engine_%.result: $$(views_$(1)_engine_files) $(VIEWS_FLOW)/readback.tcl | $(2)/readback
	$$(call views_readback,engine,engine_$$*,$$(call engine_libs,$$(call readback_corner,$$*)),$(2))

$(2)/readback/top_%.result: $$(views_$(1)_top_files) $$(views_$(1)_engine_files) $(VIEWS_FLOW)/readback.tcl \
                            | $(2)/readback
	$$(call views_readback,top,top_$$*,$$(call top_cell_libs,$$(call readback_corner,$$*)) \
	  $(2)/sqrd_engine/sqrd_engine_$$(lastword $$(subst _, ,$$*)).lib,$(2))

$(2)/readback/flat_%.result: $$(views_$(1)_top_files) $$(views_$(1)_engine_files) $(VIEWS_FLOW)/readback.tcl \
                             | $(2)/readback
	$$(call views_readback,flat,flat_$$*,$$(call engine_libs,$$(call readback_corner,$$*)),$(2))

check-views-$(1): $(VIEWS_FLOW)/compare.tcl
	$$(MAKE) --no-print-directory -j $(READBACK_JOBS) $(addprefix $(2)/readback/,$(addsuffix .result,$(READBACK_SESSIONS)))
	for sdc in $$(filter %.sdc,$$(views_$(1)_engine_files) $$(views_$(1)_top_files)); do \
	  tclsh $(VIEWS_FLOW)/sdc_check.tcl $$$$sdc || exit 1; \
	done
	tclsh $(VIEWS_FLOW)/compare.tcl $(2)/readback $(5)/report.json $(7)/report.json $(8) \
	  $(VIEWS_TOLERANCE_NS) | tee $(2)/readback/compare.txt

# TARGETS
.PHONY: views-$(1) views-engine-$(1) views-top-$(1) check-views-$(1)

views-engine-$(1): $$(views_$(1)_engine_files)
views-top-$(1): $$(views_$(1)_top_files)
views-$(1): views-engine-$(1) views-top-$(1)
	@cd $(2) && ls -l sqrd_engine sqrd_top
endef

# RELEASE 1.2
# The partition's views are written into the hand-off folder itself. The
# top's folders are set in flow/top_1_2.mk, which is read after this file.
$(eval $(call release_views,1_2,$(R12_VIEWS_DIR),$(PARTITION_VIEWS_DIR),$(PARTITION_VIEWS_BUILD),$(PARTITION_VIEWS_SIGNOFF),$$(R12_TOP_BUILD),$$(R12_TOP_SIGNOFF),$(R12_FLAT_DIR)))

# CLOCK GATE PROBE
# A clock gate held open by scan_en and the register behind it, written to a
# shift SDC view as the hand-off views are and read back in sta. The check
# fails when that register is not timed.
VIEWS_GATE_CASE := tests/views_gate
VIEWS_GATE_DIR  := build/views_gate

check-views-gate: export VIEWS_FLOW      := $(VIEWS_FLOW)
check-views-gate: export VIEWS_GATE_CASE := $(VIEWS_GATE_CASE)
check-views-gate: export VIEWS_GATE_LIB  := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
check-views-gate: export VIEWS_GATE_SDC  := $(VIEWS_GATE_DIR)/gate.shift.sdc
check-views-gate: $(PLATFORM_DONE) $(VIEWS_FLOW)/gates.tcl
	mkdir -p $(VIEWS_GATE_DIR)
	sta -no_init -no_splash -exit $(VIEWS_GATE_CASE)/write.tcl > $(VIEWS_GATE_DIR)/write.log 2>&1 \
	  || { tail -n 20 $(VIEWS_GATE_DIR)/write.log; exit 1; }
	tclsh $(VIEWS_FLOW)/sdc_check.tcl $(VIEWS_GATE_SDC)
	status=0; sta -no_init -no_splash -exit $(VIEWS_GATE_CASE)/read.tcl > $(VIEWS_GATE_DIR)/read.log 2>&1 || status=$$?; \
	  grep '^views gate' $(VIEWS_GATE_DIR)/read.log || tail -n 20 $(VIEWS_GATE_DIR)/read.log; exit $$status

.PHONY: check-views-gate
