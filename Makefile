SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

export TMPDIR := /tmp

# A fresh clone has no build folder, while a working copy may keep it as a link.
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir build; fi)

include tools/tools.mk
include tools/router.mk

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the
# inputs and settings changes, so a stage reruns on new content and not on new dates.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) && printf '%s\n' '$(strip $(3))'; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm -f $$new; else mv $$new $(1); echo "inputs changed: $(1)"; fi
endef

# PLATFORM
PLATFORM_DIR   := build/platform/asap7
PLATFORM_STAMP := build/platform/inputs.sha256
PLATFORM_DONE  := $(PLATFORM_DIR)/.complete
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

$(PLATFORM_STAMP): scripts/make_platform.py FORCE
	$(call stamp,$@,$<,$(FLOW_HOME))

$(PLATFORM_DONE): $(PLATFORM_STAMP)
	python3 scripts/make_platform.py --out $(PLATFORM_DIR)
	touch $@

# LIBRARIES
# Synthesis maps to RVT and LVT at the slow corner. SLVT is left to timing repair.
SYNTH_VTS  := RVT LVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
slow_libs   = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
SLOW_LIBS  := $(call slow_libs,$(SYNTH_VTS))
SRAM_LIB   := $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Flops are limited to those with a scan twin (DFFHQNx1-3 become SDFHx1-3 in
# layout). DFFHQx4, negative-edge, set/reset flops and latches have none.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# RTL
RTL := $(wildcard rtl/sqrd_pkg.sv) $(filter-out rtl/sqrd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS
SYNTH_THREADS := 8
SYNTH_COMMON  := $(RTL) tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP)
SYNTH_SETTINGS = $(SYNTH_VTS) $(SYNTH_DONT_USE)

ENGINE_SYNTH   := build/synth_engine
ENGINE_NETLIST := $(ENGINE_SYNTH)/sqrd_engine.v
TOP_SYNTH      := build/synth_top
TOP_NETLIST    := $(TOP_SYNTH)/sqrd_top.v

$(ENGINE_SYNTH)/inputs.sha256: $(SYNTH_COMMON) constraints/sqrd_engine.func.sdc FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(SYNTH_SETTINGS))

$(TOP_SYNTH)/inputs.sha256: $(SYNTH_COMMON) constraints/sqrd_top.func.sdc FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(SYNTH_SETTINGS) blackbox sqrd_engine)

$(ENGINE_NETLIST): export SYNTH_TOP := sqrd_engine
$(ENGINE_NETLIST): export SYNTH_SDC := constraints/sqrd_engine.func.sdc
$(ENGINE_NETLIST): export SYNTH_MACRO_LIBS := $(SRAM_LIB)
$(ENGINE_NETLIST): export SYNTH_BLACKBOXES :=

# The top is built with each partition as a black box.
$(TOP_NETLIST): export SYNTH_TOP := sqrd_top
$(TOP_NETLIST): export SYNTH_SDC := constraints/sqrd_top.func.sdc
$(TOP_NETLIST): export SYNTH_MACRO_LIBS :=
$(TOP_NETLIST): export SYNTH_BLACKBOXES := sqrd_engine

$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_OUT = $(@D)
$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_RTL := $(RTL)
$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_LIBS := $(SLOW_LIBS)
$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_LEFS := $(SYNTH_LEFS)
$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_SDC_DIR := /opt/signoff
$(ENGINE_NETLIST) $(TOP_NETLIST): export SYNTH_THREADS := $(SYNTH_THREADS)

$(ENGINE_NETLIST): $(ENGINE_SYNTH)/inputs.sha256 $(PLATFORM_DONE)
	rm -rf $(@D)/stages && rm -f $@
	$(call run_synthesis,$(@D))
	python3 scripts/count_cells.py --lib-dir $(LIB_DIR) $@ | tee $(@D)/count.txt

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256 $(PLATFORM_DONE)
	rm -rf $(@D)/stages && rm -f $@
	$(call run_synthesis,$(@D))
	python3 scripts/count_cells.py --lib-dir $(LIB_DIR) $@ | tee $(@D)/count.txt

# LAYOUT
# The layout settings and stages of each level stand in their own make files.
-include flow/sqrd_engine.mk flow/sqrd_top.mk

ENGINE_PLACED_DEF     ?= build/sqrd_engine/3_place.def
ENGINE_PLACED_NETLIST ?= build/sqrd_engine/3_place.v
ENGINE_FINAL_NETLIST  ?= build/sqrd_engine/6_final.v
TOP_PLACED_NETLIST    ?= build/sqrd_top/3_place.v
TOP_FINAL_NETLIST     ?= build/sqrd_top/6_final.v
LAYOUT_TARGETS        ?= engine-final engine-abstract top-final

# EQUIVALENCE
# The placed partition against its RTL, in functional mode with the scan
# outputs left out, since the chains are stitched only in layout. Timing
# repair may use SLVT, so every flavour is read.
ENGINE_EQUIV := build/equiv_engine
EQUIV_LIBS := $(call slow_libs,RVT LVT SLVT) $(SRAM_LIB)
ENGINE_EQUIV_INPUTS := $(ENGINE_PLACED_NETLIST) $(RTL) $(EQUIV_LIBS) tools/equivalence_job.py tools/tools.mk

$(ENGINE_EQUIV)/inputs.sha256: engine-place $(ENGINE_NETLIST) FORCE
	$(call stamp,$@,$(ENGINE_EQUIV_INPUTS) $(ENGINE_SYNTH)/stages/ladder.txt,scan_en=0)

$(ENGINE_EQUIV)/passed: $(ENGINE_EQUIV)/inputs.sha256
	rm -f $@
	$(call run_equivalence,sqrd_engine,$(ENGINE_PLACED_NETLIST),$(RTL),$(EQUIV_LIBS),$(ENGINE_SYNTH)/stages,$(ENGINE_EQUIV)/job,core_clk,scan_en=0,scan_out)
	touch $@

# SIGN-OFF
# Mutants join the function checks once the bench passes on the RTL.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-engine:
	signoff run signoff/sqrd_engine.toml --only $(FUNCTION_CHECKS)

function-top:
	signoff run signoff/sqrd_top.toml --only $(FUNCTION_CHECKS)

early-engine: engine-place
	signoff run signoff/sqrd_engine.toml --early $(ENGINE_PLACED_DEF)

early-top: $(TOP_NETLIST)
	signoff run signoff/sqrd_top.toml --early $(TOP_NETLIST)

# SIGNOFF_FLAGS=--record rewrites runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

signoff-engine: engine-final engine-abstract
	signoff run signoff/sqrd_engine.toml $(SIGNOFF_FLAGS)

# The top's feed points follow its floorplan and are committed for sign-off.
signoff/sqrd_top.power.toml: build/sqrd_top/power_sources.toml
	{ echo "# Generated by make from the bump array that scripts/top_floorplan.py writes."; \
	  echo "[power]"; grep -v '^#' $<; } > $@

signoff-top: top-final signoff-engine signoff/sqrd_top.power.toml
	signoff run signoff/sqrd_top.toml $(SIGNOFF_FLAGS)

# OWN CHECKS
SYNTH_NETLISTS  := $(ENGINE_NETLIST) $(TOP_NETLIST)
PLACED_NETLISTS := $(ENGINE_PLACED_NETLIST) $(TOP_PLACED_NETLIST)
FINAL_NETLISTS  := $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

check-macros:
	python3 scripts/check_macros.py $(SYNTH_NETLISTS) $(PLACED_NETLISTS) $(FINAL_NETLISTS)

# The ECO's top keeps the released top's synthesized and placed netlists.
check-macros-eco:
	python3 scripts/check_macros.py $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_ENGINE_DIR)/3_place.v $(TOP_PLACED_NETLIST) \
	  $(ECO_ENGINE_FINAL_NETLIST) $(ECO_TOP_FINAL_NETLIST)

check-macros-placed: $(SYNTH_NETLISTS) engine-place
	python3 scripts/check_macros.py $(SYNTH_NETLISTS) $(ENGINE_PLACED_NETLIST)

check-slvt-placed: engine-place
	python3 scripts/check_slvt.py $(ENGINE_PLACED_DEF)

check-scan-placed: engine-place
	$(MAKE) --no-print-directory check-scan-engine SCAN_ENGINE_NETLIST=$(ENGINE_PLACED_NETLIST)

# The project's own simulations and counts for sign-off.
-include tools/checks.mk
-include tools/flat.mk
-include tools/equivalence.mk
-include flow/views.mk

# ECO
# Release 1.1 of the partition, built beside the release 1.0 databases.
include flow/eco.mk
include flow/release_1_2.mk
include flow/release_1_3.mk
include flow/release_1_4.mk

# HAND-OFF FIGURES
# The layout, supply, scan and clock figures of doc/integration.rst.
HANDOFF_DIR            ?= build/handoff
HANDOFF_SIGNOFF        ?= build/signoff
HANDOFF_ENGINE_REPORT  ?= $(HANDOFF_SIGNOFF)/sqrd_engine/report.json
HANDOFF_TOP_REPORT     ?= $(HANDOFF_SIGNOFF)/sqrd_top/report.json
HANDOFF_TOP_DIR        ?= $(TOP_BUILD)
HANDOFF_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)
HANDOFF_TOP_SPEF       ?= $(TOP_BUILD)/6_final.spef
HANDOFF_ENGINE_NETLIST ?= $(ENGINE_FINAL_NETLIST)
HANDOFF_ENGINE_SPEF    ?= $(ENGINE_DIR)/6_final.spef

handoff-figures: export HANDOFF_PLATFORM       := $(PLATFORM_DIR)
handoff-figures: export HANDOFF_TOP_NETLIST    := $(HANDOFF_TOP_NETLIST)
handoff-figures: export HANDOFF_TOP_SPEF       := $(HANDOFF_TOP_SPEF)
handoff-figures: export HANDOFF_ENGINE_NETLIST := $(HANDOFF_ENGINE_NETLIST)
handoff-figures: export HANDOFF_ENGINE_SPEF    := $(HANDOFF_ENGINE_SPEF)
HANDOFF_TOP_SDC ?= constraints/sqrd_top.func.sdc
HANDOFF_CHAINS  ?= 6
handoff-figures: export HANDOFF_SDC            := $(HANDOFF_TOP_SDC)
handoff-figures: $(PLATFORM_DONE)
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/scan_chains.py $(HANDOFF_TOP_NETLIST) $(HANDOFF_ENGINE_NETLIST) --top sqrd_top --chains $(HANDOFF_CHAINS) \
	  --out $(HANDOFF_DIR)/chains.txt > /dev/null
	python3 scripts/handoff_figures.py --def $(HANDOFF_TOP_DIR)/6_final.def --floorplan $(TOP_BUILD)/floorplan.json \
	  --sources $(TOP_BUILD)/power_sources.toml --chains $(HANDOFF_DIR)/chains.txt --shift-ns 10 \
	  --signoff-engine $(HANDOFF_ENGINE_REPORT) --signoff-top $(HANDOFF_TOP_REPORT) --ir-budget 3
	@for corner in ss ff; do \
	  HANDOFF_CORNER=$$corner $(call run_layout,1,scripts/handoff_figures.tcl,$(HANDOFF_DIR)/$$corner.log) \
	    > $(HANDOFF_DIR)/$$corner.out 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$$corner.out; exit 1; }; \
	  grep '^handoff' $(HANDOFF_DIR)/$$corner.out; \
	done

# Release 1.2: its final netlists and sign-off runs, with the parasitics that
# sign-off extracted at each level.
handoff-figures-1_2:
	$(MAKE) --no-print-directory handoff-figures HANDOFF_DIR=$(R12_DIR)/handoff \
	  HANDOFF_ENGINE_REPORT=build/signoff/sqrd_engine_1_2/report.json \
	  HANDOFF_TOP_REPORT=build/signoff/sqrd_top_1_2/report.json HANDOFF_TOP_DIR=$(R12_TOP_BUILD) \
	  HANDOFF_TOP_NETLIST=build/signoff/sqrd_top_1_2/layout/final.v \
	  HANDOFF_TOP_SPEF=build/signoff/sqrd_top_1_2/parasitics/SS.spef \
	  HANDOFF_ENGINE_NETLIST=build/signoff/sqrd_engine_1_2/layout/final.v \
	  HANDOFF_ENGINE_SPEF=build/signoff/sqrd_engine_1_2/parasitics/SS.spef

handoff-figures-1_3:
	$(MAKE) --no-print-directory handoff-figures HANDOFF_DIR=$(R13_DIR)/handoff \
	  HANDOFF_ENGINE_REPORT=build/signoff/sqrd_engine_1_3/report.json \
	  HANDOFF_TOP_REPORT=build/signoff/sqrd_top_1_3/report.json HANDOFF_TOP_DIR=$(R13_TOP_BUILD) \
	  HANDOFF_TOP_NETLIST=build/signoff/sqrd_top_1_3/layout/final.v \
	  HANDOFF_TOP_SPEF=build/signoff/sqrd_top_1_3/parasitics/SS.spef \
	  HANDOFF_ENGINE_NETLIST=build/signoff/sqrd_engine_1_3/layout/final.v \
	  HANDOFF_ENGINE_SPEF=build/signoff/sqrd_engine_1_3/parasitics/SS.spef

handoff-figures-1_4:
	$(MAKE) --no-print-directory handoff-figures HANDOFF_DIR=$(R14_DIR)/handoff \
	  HANDOFF_ENGINE_REPORT=$(R14_ENGINE_SIGNOFF)/report.json \
	  HANDOFF_TOP_REPORT=$(R14_TOP_SIGNOFF)/report.json HANDOFF_TOP_DIR=$(R14_TOP_BUILD) \
	  HANDOFF_TOP_NETLIST=$(R14_TOP_SIGNOFF)/layout/final.v \
	  HANDOFF_TOP_SPEF=$(R14_TOP_SIGNOFF)/parasitics/SS.spef \
	  HANDOFF_ENGINE_NETLIST=$(R14_ENGINE_SIGNOFF)/layout/final.v \
	  HANDOFF_ENGINE_SPEF=$(R14_ENGINE_SIGNOFF)/parasitics/SS.spef \
	  HANDOFF_TOP_SDC=$(R14_TOP_SDC) HANDOFF_CHAINS=36

# TARGETS
.PHONY: platform synth synth-engine synth-top equiv-engine function-engine function-top signoff-1_0 signoff-1_1 signoff-1_2 signoff-1_3 check-macros-1_2 \
        early-engine early-top signoff-engine signoff-top ci-sources check-macros check-macros-eco check-macros-placed \
        check-slvt-placed check-scan-placed handoff-figures handoff-figures-1_2 handoff-figures-1_3 handoff-figures-1_4 pictures ci signoff clean

platform: $(PLATFORM_DONE)
synth-engine: $(ENGINE_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-engine synth-top
equiv-engine: $(ENGINE_EQUIV)/passed
pictures: runs/sqrd_engine.png runs/sqrd_top.png runs/sqrd_top_west.png runs/sqrd_engine_1_1.png runs/sqrd_engine_1_3.png

# CI checks the newest release: function checks of both levels, the
# partition's flow through placement after the releases whose layouts it
# reads, the early checks, the register proof of the placed netlist, both
# benches and the recursion probe. The top's early check reads its
# synthesized netlist with the 1.4 scan ports. scripts/ci_run.sh runs the
# steps in three lanes side by side, each step after those whose results it
# reads, and every step even after another failed, so that one run reports
# them all.
ci-sources: platform eco-src r12-src r13-src r14-src

ci:
	scripts/ci_run.sh "$(MAKE)"

check-macros-1_2:
	python3 scripts/check_macros.py $(R12_NETLIST) $(TOP_NETLIST) $(R12_ENGINE_DIR)/6_final.v $(R12_TOP_BUILD)/6_final.v

SIGNOFF_CHECKS += check-macros
ECO_CHECKS     += check-macros-eco
R12_CHECKS     += check-macros-1_2

# The own checks run one by one after the sign-off runs that they read, and
# scripts/check_pending.py compares their results with the open rows of
# signoff/pending. The register-by-register proofs come last in each list.
# In the whole sign-off they read only netlists that are built before the
# first run, so they run beside the sign-off runs, one at a time; a proof
# that leaves no result counts as failed.
OWN_RESULTS := build/own_checks.tsv
OWN_PROOFS_LOG := build/own_proofs.log
own_order    = $(filter-out check-equiv-registers%,$(1)) $(filter check-equiv-registers%,$(1))
own_proofs   = $(filter check-equiv-registers%,$(1))
own_rest     = $(filter-out check-equiv-registers%,$(1))
own_missing  = for check in $(1); do \
                 grep -q "^$$check " $(OWN_RESULTS) || echo "$$check FAIL" >> $(OWN_RESULTS); \
               done
own_checks   = for check in $(call own_order,$(1)); do \
                 if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; fi; \
                 echo "$$check $$result" >> $(OWN_RESULTS); \
               done
own_verdict  = python3 scripts/check_pending.py $(OWN_RESULTS) $(if $(filter --release,$(SIGNOFF_FLAGS)),--release) $(1)

# make signoff judges the release that is handed over, release 1.4: the
# partition of release 1.3 and the top of release 1.4. Every layout that it
# reads is built first, then its levels are signed off and its own checks
# run, the register proofs beside the sign-off runs. The flat checks read the
# sign-off runs' netlists and parasitics, so they follow the runs. Each
# earlier release keeps its own target.
R14_BUILDS = synth $(LAYOUT_TARGETS) eco-engine-final r12-synth-engine r12-engine-final \
             r13-synth-engine r13-engine-final r14-src

signoff:
	$(MAKE) --no-print-directory $(R14_BUILDS)
	@mkdir -p build && rm -f $(OWN_RESULTS); status=0; \
	{ $(call own_checks,$(call own_proofs,$(R14_CHECKS))); } > $(OWN_PROOFS_LOG) 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory -k $(R14_SIGNOFF) || status=1; \
	$(call own_checks,$(call own_rest,$(R14_CHECKS))); \
	echo "waiting for the register proofs ($(OWN_PROOFS_LOG))"; wait $$proofs; cat $(OWN_PROOFS_LOG); \
	$(call own_missing,$(call own_proofs,$(R14_CHECKS))); \
	$(call own_verdict,) || status=1; \
	exit $$status

# One release alone, with the open rows of the other releases left aside.
signoff-1_0:
	$(MAKE) --no-print-directory synth $(LAYOUT_TARGETS)
	@mkdir -p build && rm -f $(OWN_RESULTS); status=0; \
	$(MAKE) --no-print-directory -k signoff-engine signoff-top || status=1; \
	$(call own_checks,$(SIGNOFF_CHECKS)); \
	$(call own_verdict,--subset) || status=1; \
	exit $$status

signoff-1_1:
	$(MAKE) --no-print-directory synth $(LAYOUT_TARGETS) eco-engine-final eco-engine-abstract
	$(MAKE) --no-print-directory signoff-eco

signoff-1_2:
	$(MAKE) --no-print-directory synth $(LAYOUT_TARGETS)
	@mkdir -p build && rm -f $(OWN_RESULTS); status=0; \
	$(MAKE) --no-print-directory -k $(R12_SIGNOFF) || status=1; \
	$(call own_checks,$(R12_CHECKS)); \
	$(call own_verdict,--subset) || status=1; \
	exit $$status

# Release 1.3 reads the routed 1.2 partition for [frozen] and the 1.0 top,
# so every layout is built first, then its levels are signed off and its
# own checks run, the register proofs beside the sign-off runs.
R13_BUILDS = synth $(LAYOUT_TARGETS) eco-engine-final r12-synth-engine r12-engine-final \
             r13-synth-engine r13-engine-final

signoff-1_3:
	$(MAKE) --no-print-directory $(R13_BUILDS)
	@mkdir -p build && rm -f $(OWN_RESULTS); status=0; \
	{ $(call own_checks,$(call own_proofs,$(R13_CHECKS))); } > $(OWN_PROOFS_LOG) 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory -k $(R13_SIGNOFF) || status=1; \
	$(call own_checks,$(call own_rest,$(R13_CHECKS))); \
	echo "waiting for the register proofs ($(OWN_PROOFS_LOG))"; wait $$proofs; cat $(OWN_PROOFS_LOG); \
	$(call own_missing,$(call own_proofs,$(R13_CHECKS))); \
	$(call own_verdict,--subset) || status=1; \
	exit $$status

clean:
	rm -rf build/platform build/synth_engine build/synth_top build/equiv_engine \
	       build/sqrd_engine build/sqrd_top build/signoff build/eco build/release_1_2 build/release_1_3 \
	       build/release_1_4
