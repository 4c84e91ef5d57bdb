R13_DIR        := build/release_1_3
R13_SRC        := $(R13_DIR)/src
R13_SYNTH      := $(R13_DIR)/synth_engine
R13_NETLIST    := $(R13_SYNTH)/sqrd_engine.v
R13_ENGINE_DIR := $(R13_DIR)/sqrd_engine

# SOURCES
# The copy is release 1.2's with every patch of eco/1_3 applied. Benches and
# vectors stay release 1.2's, so release 1.3 is judged by them unchanged.
R13_PATCHES := $(sort $(wildcard eco/1_3/*.patch))
R13_RTL     := $(patsubst $(R12_SRC)/%,$(R13_SRC)/%,$(R12_RTL))

$(R13_SRC)/inputs.sha256: $(R12_SRC)/.complete $(R13_PATCHES) FORCE
	$(call stamp,$@,$(R12_SRC)/inputs.sha256 $(R13_PATCHES),)

$(R13_SRC)/.complete: $(R13_SRC)/inputs.sha256
	rm -rf $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/tests && rm -f $@
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/tests $(R13_SRC)/
	for patch in $(R13_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R13_SRC) -p1 --batch --forward --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	cmp -s <(cd $(R12_SRC) && ls rtl tb tb/models) <(cd $(R13_SRC) && ls rtl tb tb/models) \
	  || { echo "r13: the patches may change files only, not add or remove them"; exit 1; }
	diff -r -q $(R12_SRC)/tb $(R13_SRC)/tb && diff -r -q $(R12_SRC)/tests $(R13_SRC)/tests \
	  || { echo "r13: the benches and vectors must stay release 1.2's"; exit 1; }
	touch $@

# PARTITION
# Release 1.3 is laid out again from its own netlist, with the release
# scripts and the floorplan of release 1.0 (outline, macros and pins), as
# release 1.1 was. R13_LAYOUT_SETTINGS overrides settings of
# flow/sqrd_engine.mk for this release only:
# - Hold is repaired to 5 ps, and ends that already meet that are not
#   padded. The 15 ps of release 1.0 came back as 13.8 ps in sign-off, and
#   most of the padding went to scan inputs (runs/area_recovery_1_3.rst).
# - Layout repair may use the cells of smaller drive (xp), which the stock
#   list bars to ease congestion. Placement and timing repair then size
#   cells off the critical paths down and pad hold with the HB buffers, and
#   the partition still routes without overflow or DRC violations. The half
#   adder HAxp5 stays barred, as in the runs that measured this setting.
R13_DONT_USE := *x1p*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
R13_LAYOUT_SETTINGS := HOLD_SLACK_MARGIN=5 HOLD_REPAIR_ARGS=-hold_missed_only "DONT_USE_CELLS=$(R13_DONT_USE)"

R13_ENGINE_MAKE = $(MAKE) --no-print-directory RTL="$(R13_RTL)" ENGINE_SYNTH=$(R13_SYNTH) \
                  ENGINE_NETLIST=$(R13_NETLIST) ENGINE_DIR=$(R13_ENGINE_DIR) \
                  ENGINE_FLOORPLAN_SOURCE=$(ECO_START_ENGINE)/floorplan $(R13_LAYOUT_SETTINGS)

r13-synth-engine: r13-src
	$(R13_ENGINE_MAKE) synth-engine

r13-engine-place r13-engine-final r13-engine-abstract: r13-%: r13-src $(ECO_START_ENGINE)/floorplan/pins.tcl
	$(R13_ENGINE_MAKE) $*

r13-engine-summary: r13-engine-final
	cat $(R13_ENGINE_DIR)/reports/6_final.summary

# The partition's utilization, cells, taps and macros over the core, as the
# layout's report measures it for every release.
R13_UTILIZATION_LIMIT := 53.0

check-utilization-1_3:
	@test -f $(R13_ENGINE_DIR)/reports/6_final.summary || { echo "no final summary in $(R13_ENGINE_DIR)"; exit 1; }
	@awk -v limit=$(R13_UTILIZATION_LIMIT) '$$1 == "utilization_pct" { found = 1; value = $$2 } \
	  END { if (!found) { print "utilization FAIL: no utilization_pct line"; exit 1 } \
	        if (value > limit) { printf "utilization FAIL: %.2f%% above %.1f%%\n", value, limit; exit 1 } \
	        printf "utilization %.2f%%, limit %.1f%%\n", value, limit }' $(R13_ENGINE_DIR)/reports/6_final.summary

R13_CHECKS += check-utilization-1_3

.PHONY: r13-src r13-synth-engine r13-engine-place r13-engine-final r13-engine-abstract r13-engine-summary \
        check-utilization-1_3
r13-src: $(R13_SRC)/.complete

# SIGN-OFF
# [frozen] compares with the routed 1.2 partition, so its build is kept up
# to date. The partition's views are written from this run's parasitics, so
# the top's sign-off follows it.
R13_ENGINE_SIGNOFF ?= build/signoff/sqrd_engine_1_3

signoff-engine-1_3: r12-engine-final r13-synth-engine r13-engine-final
	signoff run signoff/sqrd_engine_1_3.toml $(SIGNOFF_FLAGS)

R13_SIGNOFF := signoff-engine-1_3 signoff-top-1_3

function-engine-1_3: r13-src
	signoff run signoff/sqrd_engine_1_3.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/sqrd_engine_1_3_function

function-top-1_3: r13-src
	signoff run signoff/sqrd_top_1_3.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/sqrd_top_1_3_function

early-engine-1_3: r12-engine-final r13-engine-place
	signoff run signoff/sqrd_engine_1_3.toml --early $(R13_ENGINE_DIR)/3_place.def --out build/signoff/sqrd_engine_1_3_early

.PHONY: signoff-engine-1_3 function-engine-1_3 function-top-1_3 early-engine-1_3

check-macros-1_3:
	python3 scripts/check_macros.py $(R13_NETLIST) $(TOP_NETLIST) $(R13_ENGINE_DIR)/6_final.v $(R13_TOP_BUILD)/6_final.v

R13_CHECKS += check-macros-1_3

# PICTURE
runs/sqrd_engine_1_3.png: r13-src
	$(R13_ENGINE_MAKE) $(R13_ENGINE_DIR)/reports/6_final.png
	cp $(R13_ENGINE_DIR)/reports/6_final.png $@

-include flow/top_1_3.mk
