ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH      := $(ECO_DIR)/synth_engine
ECO_NETLIST    := $(ECO_SYNTH)/sqrd_engine.v
ECO_ENGINE_DIR := $(ECO_DIR)/sqrd_engine
ECO_TOP_BUILD  := $(ECO_DIR)/sqrd_top
ECO_TOP_FLOW   := flow/top_eco

# The ECO starts from the release's own databases, which make keeps up to
# date from the frozen sources.
ECO_START_ENGINE := build/sqrd_engine
ECO_START_TOP    := build/sqrd_top

# SOURCES
# The copy holds rtl/ and tb/ with every patch of eco/ applied, the new
# benches of eco/tb and the vectors that the model writes for the changed norms.
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_TB_FILES    := $(sort $(shell find tb -type f))
ECO_BENCH_FILES := $(sort $(shell find eco/tb -type f 2> /dev/null))
ECO_MODEL       := model/gen_vectors.py model/sqrd_model.py tests/cases/README.rst
ECO_VECTOR_ARGS ?= --norms exact --large-norms 24

# The file list is read from the patch headers, because the copy does not
# exist yet when make reads this file. A file is removed by a hunk that leaves
# it empty, whether its new name is /dev/null or its own.
ECO_RTL_ADDED   := $(shell awk '$$1 == "+++" && $$2 ~ /^[^/]+\/rtl\/[^/]+\.sv$$/ { sub(/^[^/]+\//, "", $$2); print $$2 }' \
                     $(ECO_PATCHES) /dev/null)
ECO_RTL_REMOVED := $(shell awk '$$1 == "---" { old = $$2 } $$1 == "+++" { new = $$2 == "/dev/null" ? old : $$2 } \
                     $$1 == "@@" && $$3 == "+0,0" { sub(/^[^/]+\//, "", new); print new }' $(ECO_PATCHES) /dev/null)
ECO_RTL_PATHS   := $(filter-out $(ECO_RTL_REMOVED),$(sort $(wildcard rtl/*.sv) $(ECO_RTL_ADDED)))
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(filter rtl/sqrd_pkg.sv,$(ECO_RTL_PATHS)) \
                     $(filter-out rtl/sqrd_pkg.sv,$(ECO_RTL_PATHS)))

$(ECO_SRC)/inputs.sha256: $(wildcard rtl/*) $(ECO_TB_FILES) $(ECO_PATCHES) $(ECO_BENCH_FILES) $(ECO_MODEL) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(ECO_VECTOR_ARGS))

$(ECO_SRC)/.complete: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests && rm -f $@
	mkdir -p $(ECO_SRC)/tests && cp -r rtl tb $(ECO_SRC)/ && cp -r tests/probe $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	test "$$(cd $(ECO_SRC) && ls rtl/*.sv | LC_ALL=C sort)" = "$$(printf '%s\n' $(ECO_RTL_PATHS) | LC_ALL=C sort)" \
	  || { echo "eco: the patched rtl/ differs from the file list read from the patch headers"; exit 1; }
	if [ -d eco/tb ]; then cp -r eco/tb/. $(ECO_SRC)/tb/; fi
	python3 model/gen_vectors.py $(ECO_VECTOR_ARGS) --out $(ECO_SRC)/tests/cases
	touch $@

# PARTITION
# The partition's targets run in a make of their own with the RTL, the
# synthesis folder and the layout folder set to the ECO's. Synthesis and
# layout then run the release's scripts with its settings, and only the
# floorplan is copied from the released partition instead of being computed
# from the new netlist.
ECO_ENGINE_MAKE = $(MAKE) --no-print-directory RTL="$(ECO_RTL)" ENGINE_SYNTH=$(ECO_SYNTH) \
                  ENGINE_NETLIST=$(ECO_NETLIST) ENGINE_DIR=$(ECO_ENGINE_DIR) \
                  ENGINE_FLOORPLAN_SOURCE=$(ECO_START_ENGINE)/floorplan

eco-synth-engine: eco-src
	$(ECO_ENGINE_MAKE) synth-engine

eco-engine-place eco-engine-final eco-engine-abstract: eco-%: eco-src $(ECO_START_ENGINE)/floorplan/pins.tcl
	$(ECO_ENGINE_MAKE) $*

# TOP
# The top keeps its released netlist and layout. Its stages start from the
# released database, put the new abstract under every partition instance and
# time the top through the new views. ECO_PARTITION_DIR may name another
# partition build, with its sign-off run, whose views stand in for the ECO's.
ECO_PARTITION_DIR     ?= $(ECO_ENGINE_DIR)
ECO_ENGINE_SIGNOFF    ?= build/signoff/sqrd_engine_eco
ECO_PARTITION_SIGNOFF ?= $(ECO_ENGINE_SIGNOFF)
ECO_VIEWS_DIR         ?= $(ECO_DIR)/views/sqrd_engine
ECO_PARTITION_LEF     := $(ECO_VIEWS_DIR)/sqrd_engine.lef
ECO_PARTITION_LIB     := $(ECO_VIEWS_DIR)/sqrd_engine
ECO_PARTITION_GDS     := $(ECO_PARTITION_DIR)/6_final.gds

# The Liberty views are written from the partition's sign-off parasitics, as
# in release 1.2. The router's extraction carries about a tenth more wire
# capacitance, and views written from it read in_ready 10.1 ps worse than
# flat timing.
eco-partition-views:
	$(MAKE) --no-print-directory partition-views PARTITION_VIEWS_BUILD=$(ECO_PARTITION_DIR) \
	  PARTITION_VIEWS_SIGNOFF=$(ECO_PARTITION_SIGNOFF) PARTITION_VIEWS_DIR=$(ECO_VIEWS_DIR)

# The release's settings of the top, from flow/sqrd_top.mk.
$(ECO_TOP_BUILD)/%: export DESIGN_NAME           = sqrd_top
$(ECO_TOP_BUILD)/%: export NUM_CORES             = $(TOP_THREADS)
$(ECO_TOP_BUILD)/%: export PLATFORM_DIR          = $(TOP_PLATFORM)
$(ECO_TOP_BUILD)/%: export TECH_LEF              = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
$(ECO_TOP_BUILD)/%: export SC_LEF                = $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(ECO_TOP_BUILD)/%: export CORNERS               = slow fast
$(ECO_TOP_BUILD)/%: export SLOW_LIB_FILES        = $(call top_cell_libs,SS) $(ECO_PARTITION_LIB)_slow.lib
$(ECO_TOP_BUILD)/%: export FAST_LIB_FILES        = $(call top_cell_libs,FF) $(ECO_PARTITION_LIB)_fast.lib
$(ECO_TOP_BUILD)/%: export SET_RC_TCL            = $(TOP_PLATFORM)/setRC.tcl
$(ECO_TOP_BUILD)/%: export SDC_FILE              = $(TOP_SDC)
$(ECO_TOP_BUILD)/%: export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
$(ECO_TOP_BUILD)/%: export MIN_ROUTING_LAYER     = M2
$(ECO_TOP_BUILD)/%: export MAX_ROUTING_LAYER     = M7
$(ECO_TOP_BUILD)/%: export MIN_CLK_ROUTING_LAYER = M4
$(ECO_TOP_BUILD)/%: export ROUTER_EXTRACT_ARGS  := $(TOP_ROUTER_EXTRACT_ARGS)
$(ECO_TOP_BUILD)/%: export KLAYOUT_TECH_FILE     = $(TOP_PLATFORM)/KLayout/asap7.lyt
$(ECO_TOP_BUILD)/%: export GDS_FILES             = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                                   $(ECO_PARTITION_GDS)

# The ECO's own inputs.
$(ECO_TOP_BUILD)/%: export RESULTS_DIR        = $(ECO_TOP_BUILD)
$(ECO_TOP_BUILD)/%: export REPORTS_DIR        = $(ECO_TOP_BUILD)/reports
$(ECO_TOP_BUILD)/%: export ECO_TOP_START      = $(ECO_START_TOP)/6_final.odb
$(ECO_TOP_BUILD)/%: export TOP_PARTITION_CELL = sqrd_engine
$(ECO_TOP_BUILD)/%: export TOP_PARTITION_LEF  = $(ECO_PARTITION_LEF)
$(ECO_TOP_BUILD)/%: export ADDITIONAL_LEFS    = $(ECO_PARTITION_LEF)

# STAGE KEYS
# Files of the released builds and of the partition are summed but are not
# prerequisites here, because a prerequisite would be made with the settings
# above. eco-top-final makes them first, each with its own settings.
ECO_TOP_DIRS    := $(ECO_TOP_BUILD)/keys $(ECO_TOP_BUILD)/logs $(ECO_TOP_BUILD)/reports
ECO_TOP_COMMON  := $(TOP_FLOW)/load.tcl $(TOP_SDC) $(ECO_PARTITION_LEF) flow/eco.mk flow/sqrd_top.mk tools/tools.mk
ECO_TOP_OUTSIDE := $(ECO_START_TOP)/% $(ECO_PARTITION_DIR)/% $(ECO_VIEWS_DIR)/%

define eco_top_key
$(ECO_TOP_BUILD)/keys/$(1).key: $(filter-out $(ECO_TOP_OUTSIDE),$(2)) FORCE | $(ECO_TOP_DIRS)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) $(ECO_TOP_COMMON) $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES) | sed 's/ .*//'; \
	   env | { grep -E '^($(3))=' || true; } | sort; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "eco top $(1): inputs changed"; fi
endef

# $(call eco_top_run,SCRIPT,LOG)
eco_top_run = $(call run_layout,$(TOP_THREADS),$(1),$(ECO_TOP_BUILD)/logs/$(2).log) > /dev/null \
              || { tail -n 40 $(ECO_TOP_BUILD)/logs/$(2).log; exit 1; }

$(ECO_TOP_DIRS):
	mkdir -p $@

# START
$(eval $(call eco_top_key,5_1_start,$(ECO_TOP_FLOW)/start.tcl $(ECO_START_TOP)/6_final.odb,TOP_PARTITION_CELL))
$(ECO_TOP_BUILD)/5_1_start.odb: $(ECO_TOP_BUILD)/keys/5_1_start.key
	$(call eco_top_run,$(ECO_TOP_FLOW)/start.tcl,5_1_start)

# REPAIR
# The stage writes its input unchanged for as long as the top meets timing
# through the new views.
$(eval $(call eco_top_key,5_2_repair,$(ECO_TOP_FLOW)/repair.tcl $(ECO_TOP_BUILD)/5_1_start.odb,))
$(ECO_TOP_BUILD)/5_2_repair.odb: $(ECO_TOP_BUILD)/keys/5_2_repair.key
	$(call eco_top_run,$(ECO_TOP_FLOW)/repair.tcl,5_2_repair)

# FINISH
# The GDS merge and the floorplan check are the release's.
$(eval $(call eco_top_key,6_final,$(ECO_TOP_FLOW)/final.tcl $(ECO_TOP_FLOW)/timing.tcl flow/engine/merge_gds.py \
  $(ECO_PARTITION_GDS) $(ECO_TOP_BUILD)/5_2_repair.odb,ROUTER_EXTRACT_ARGS|CORNERS|GDS_.*|KLAYOUT_TECH_FILE|ADDITIONAL_LEFS))
$(ECO_TOP_BUILD)/6_final.odb: $(ECO_TOP_BUILD)/keys/6_final.key
	$(call eco_top_run,$(ECO_TOP_FLOW)/final.tcl,6_final)
	klayout -zz -r flow/engine/merge_gds.py -rd def_file=$(ECO_TOP_BUILD)/6_final.def \
	  -rd gds_file=$(ECO_TOP_BUILD)/6_final.gds > $(ECO_TOP_BUILD)/logs/6_merge.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_BUILD)/logs/6_merge.log; exit 1; }
	$(TOP_CHECK) $(ECO_TOP_BUILD)/6_final.def
$(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/6_final.v $(ECO_TOP_BUILD)/6_final.spef \
$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/6_final.odb
	@test -f $@

# SHIFT MODE
$(eval $(call eco_top_key,6_shift,$(ECO_TOP_FLOW)/shift.tcl $(ECO_TOP_FLOW)/timing.tcl constraints/sqrd_top.shift.sdc \
  $(ECO_TOP_BUILD)/6_final.odb,ROUTER_EXTRACT_ARGS|CORNERS))
$(ECO_TOP_BUILD)/reports/6_final_shift.summary: $(ECO_TOP_BUILD)/keys/6_shift.key
	SDC_FILE=constraints/sqrd_top.shift.sdc $(call eco_top_run,$(ECO_TOP_FLOW)/shift.tcl,6_shift)

# The released partition is made ahead of the released top, as in the
# release's own build. Made below the top, its stage keys would take up the
# top's settings and rerun its stages. The ECO's stages then run in a make of
# their own, so that the partition's views exist before any of their files is
# looked at. The views need the partition's finished sign-off run.
eco-top-final: engine-abstract top-final \
               $(if $(filter $(ECO_ENGINE_DIR),$(ECO_PARTITION_DIR)),eco-engine-final eco-engine-abstract) \
               eco-partition-views
	$(MAKE) --no-print-directory eco-top-stages

eco-top-stages: $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/reports/6_final_shift.summary

# SIGN-OFF
# The frozen checks read the released databases, so both are kept up to date.
# The top's views come from the partition's run, which therefore goes first.
signoff-engine-eco: engine-abstract eco-engine-final eco-engine-abstract
	signoff run signoff/sqrd_engine_eco.toml $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-engine-eco eco-top-final signoff/sqrd_top.power.toml
	signoff run signoff/sqrd_top_eco.toml $(SIGNOFF_FLAGS)

# The partition's function checks get a folder of their own, so that they
# leave the whole run's report in place for the top's levels check.
ECO_FUNCTION_CHECKS ?= lock,design,bench

function-engine-eco: eco-src
	signoff run signoff/sqrd_engine_eco.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/sqrd_engine_eco_function

ECO_SIGNOFF := signoff-engine-eco signoff-top-eco

# Release 1.1 alone: the released databases it starts from are built, but
# only the ECO's levels are signed off, then its own checks run, the long
# register-by-register proofs last.
signoff-eco:
	@mkdir -p build && rm -f $(OWN_RESULTS); status=0; \
	$(MAKE) --no-print-directory -k $(ECO_SIGNOFF) || status=1; \
	$(call own_checks,$(ECO_CHECKS)); \
	$(call own_verdict,--subset) || status=1; \
	exit $$status

# The top keeps its release 1.0 layout. Sign-off's [frozen] check will not
# compare a layout with an identical start, so this compares the ECO top's
# DEF and netlist with the release's, byte for byte.
ECO_FROZEN_START ?= $(ECO_START_TOP)

check-top-frozen: eco-top-final
	@for file in 6_final.def 6_final.v; do \
	  if cmp -s $(ECO_FROZEN_START)/$$file $(ECO_TOP_BUILD)/$$file; then \
	    echo "top frozen: $$file equals release 1.0"; \
	  else \
	    echo "top frozen FAIL: $(ECO_TOP_BUILD)/$$file differs from $(ECO_FROZEN_START)/$$file"; exit 1; \
	  fi; \
	done

ECO_CHECKS += check-top-frozen

# PICTURE
runs/sqrd_engine_1_1.png: eco-src
	$(ECO_ENGINE_MAKE) $(ECO_ENGINE_DIR)/reports/6_final.png
	cp $(ECO_ENGINE_DIR)/reports/6_final.png $@

# TARGETS
.PHONY: eco-src eco-synth-engine eco-engine-place eco-engine-final eco-engine-abstract eco-partition-views eco-top-final \
        eco-top-stages signoff-engine-eco signoff-top-eco signoff-eco function-engine-eco check-top-frozen eco-clean

eco-src: $(ECO_SRC)/.complete
eco-clean:
	rm -rf $(ECO_DIR)
