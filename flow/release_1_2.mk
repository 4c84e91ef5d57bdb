R12_DIR        := build/release_1_2
R12_SRC        := $(R12_DIR)/src
R12_SYNTH      := $(R12_DIR)/synth_engine
R12_NETLIST    := $(R12_SYNTH)/sqrd_engine.v
R12_ENGINE_DIR := $(R12_DIR)/sqrd_engine

# Release 1.2 is an ECO on the routed release 1.1 partition.
R12_START_ENGINE := $(ECO_ENGINE_DIR)

# SOURCES
# The copy is release 1.1's with every patch of eco/1_2 applied and the
# benches of eco/1_2/tb added. The vectors are release 1.1's.
R12_PATCHES     := $(sort $(wildcard eco/1_2/*.patch))
R12_BENCH_FILES := $(sort $(shell find eco/1_2/tb -type f 2> /dev/null))
R12_RTL         := $(patsubst $(ECO_SRC)/%,$(R12_SRC)/%,$(ECO_RTL))

$(R12_SRC)/inputs.sha256: $(ECO_SRC)/.complete $(R12_PATCHES) $(R12_BENCH_FILES) FORCE
	$(call stamp,$@,$(ECO_SRC)/inputs.sha256 $(R12_PATCHES) $(R12_BENCH_FILES),)

$(R12_SRC)/.complete: $(R12_SRC)/inputs.sha256
	rm -rf $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/tests && rm -f $@
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(R12_SRC)/
	for patch in $(R12_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R12_SRC) -p1 --batch --forward --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	if [ -d eco/1_2/tb ]; then cp -r eco/1_2/tb/. $(R12_SRC)/tb/; fi
	touch $@

# SYNTHESIS
# The release's synthesis script and settings, on the patched copy.
R12_ENGINE_MAKE = $(MAKE) --no-print-directory RTL="$(R12_RTL)" ENGINE_SYNTH=$(R12_SYNTH) \
                  ENGINE_NETLIST=$(R12_NETLIST) ENGINE_DIR=$(R12_ENGINE_DIR)

r12-synth-engine: r12-src
	$(R12_ENGINE_MAKE) synth-engine

.PHONY: r12-src r12-synth-engine
r12-src: $(R12_SRC)/.complete

# SIGN-OFF
# The partition's views are written from this run's parasitics, so the top's
# sign-off follows it.
signoff-engine-1_2: eco-engine-final r12-synth-engine r12-engine-final
	signoff run signoff/sqrd_engine_1_2.toml $(SIGNOFF_FLAGS)

R12_SIGNOFF := signoff-engine-1_2 signoff-top-1_2

# The checks that run in CI, each with a folder of its own. The early check
# reads the partition after the patch is placed and before it is routed.
function-engine-1_2: r12-src
	signoff run signoff/sqrd_engine_1_2.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/sqrd_engine_1_2_function

function-top-1_2: r12-src
	signoff run signoff/sqrd_top_1_2.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/sqrd_top_1_2_function

early-engine-1_2: eco-engine-final r12-synth-engine r12-engine-patch $(R12_ENGINE_DIR)/2_patch.def
	signoff run signoff/sqrd_engine_1_2.toml --early $(R12_ENGINE_DIR)/2_patch.def

.PHONY: function-engine-1_2 function-top-1_2 early-engine-1_2

.PHONY: signoff-engine-1_2

# The partition's ECO stages and the top's stages stand in their own files.
-include flow/engine_1_2.mk flow/top_1_2.mk
