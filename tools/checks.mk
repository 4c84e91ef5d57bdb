CHECKS_DIR     ?= build/checks
CHECKS_RTL     ?= $(RTL)
CHECKS_TONES   ?= tests/cases/tones.hex
CHECKS_MODELS  := tb/models/fakeram_256x64.sv
CHECKS_PROBES  := tests/probe
CHECKS_SIM_TIME ?= 1800
CHECKS_SIM     := SIMULATOR=$(SIMULATOR_TOOL) SIM_THREADS=4 SIM_TIME_LIMIT=$(CHECKS_SIM_TIME) tools/checks/simulate.sh

# CELL MODELS
# One run-time library of the kit's cells in RVT, LVT and SLVT.
CHECKS_CELLS        := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_CELLS_SOURCE ?= $(PLATFORM_DIR)/verilog/stdcell

$(CHECKS_CELLS): scripts/cell_models.py $(PLATFORM_DONE)
	python3 scripts/cell_models.py --models $(CHECKS_CELLS_SOURCE) --out $@

# FOUR-STATE RESET
# The RTL runs with the plain models of the clock gate and the SRAM. A
# netlist runs with the kit's cells and the partition's netlist below the top.
FOURSTATE_ENGINE_NETLIST ?= $(ENGINE_FINAL_NETLIST)
FOURSTATE_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)

check-fourstate-engine:
	$(CHECKS_SIM) $(CHECKS_DIR)/fourstate_engine_rtl fourstate_engine_tb FOURSTATE \
	  $(CHECKS_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECKS_MODELS) \
	  $(CHECKS_PROBES)/fourstate_engine_tb.sv +tones=$(CHECKS_TONES)

check-fourstate-top:
	$(CHECKS_SIM) $(CHECKS_DIR)/fourstate_top_rtl fourstate_top_tb FOURSTATE \
	  $(CHECKS_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECKS_MODELS) \
	  $(CHECKS_PROBES)/fourstate_top_tb.sv +tones=$(CHECKS_TONES)

check-fourstate-engine-netlist: $(CHECKS_CELLS)
	$(CHECKS_SIM) $(CHECKS_DIR)/fourstate_engine_netlist fourstate_engine_tb FOURSTATE --netlist \
	  $(CHECKS_CELLS) $(CHECKS_MODELS) $(FOURSTATE_ENGINE_NETLIST) \
	  $(CHECKS_PROBES)/fourstate_engine_tb.sv +tones=$(CHECKS_TONES)

check-fourstate-top-netlist: $(CHECKS_CELLS)
	$(CHECKS_SIM) $(CHECKS_DIR)/fourstate_top_netlist fourstate_top_tb FOURSTATE --netlist \
	  $(CHECKS_CELLS) $(CHECKS_MODELS) $(FOURSTATE_ENGINE_NETLIST) $(FOURSTATE_TOP_NETLIST) \
	  $(CHECKS_PROBES)/fourstate_top_tb.sv +tones=$(CHECKS_TONES)

check-fourstate: check-fourstate-engine check-fourstate-top
check-fourstate-netlist: check-fourstate-engine-netlist check-fourstate-top-netlist

# RECURSION
check-recursion:
	$(CHECKS_SIM) $(CHECKS_DIR)/recursion recursion_probe RECURSION \
	  $(CHECKS_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECKS_MODELS) \
	  $(CHECKS_PROBES)/recursion_probe.sv +tones=$(CHECKS_TONES)

# SCAN SHIFT
# The chains are traced in the netlist for their lengths, and the simulation
# then shifts a pattern through each of them.
SCAN_ENGINE_NETLIST ?= $(ENGINE_FINAL_NETLIST)
SCAN_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)

check-scan-engine: $(CHECKS_CELLS)
	python3 scripts/scan_chains.py $(SCAN_ENGINE_NETLIST) --top sqrd_engine --chains 4 \
	  --out $(CHECKS_DIR)/scan_engine/chains.txt
	$(CHECKS_SIM) $(CHECKS_DIR)/scan_engine scan_shift_engine_tb SCAN --netlist \
	  $(CHECKS_CELLS) $(CHECKS_MODELS) $(SCAN_ENGINE_NETLIST) \
	  $(CHECKS_PROBES)/scan_shift_engine_tb.sv +chains=$(CHECKS_DIR)/scan_engine/chains.txt

check-scan-top: $(CHECKS_CELLS)
	python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) --top sqrd_top --chains 6 \
	  --out $(CHECKS_DIR)/scan_top/chains.txt
	$(CHECKS_SIM) $(CHECKS_DIR)/scan_top scan_shift_top_tb SCAN --netlist \
	  $(CHECKS_CELLS) $(CHECKS_MODELS) $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST) \
	  $(CHECKS_PROBES)/scan_shift_top_tb.sv +chains=$(CHECKS_DIR)/scan_top/chains.txt

check-scan: check-scan-engine check-scan-top

# SLVT SHARE
SLVT_ENGINE_DESIGN ?= $(ENGINE_DIR)/6_final.def
SLVT_TOP_DESIGN    ?= $(TOP_BUILD)/6_final.def

check-slvt:
	python3 scripts/check_slvt.py $(SLVT_ENGINE_DESIGN)
	python3 scripts/check_slvt.py $(SLVT_TOP_DESIGN)

.PHONY: check-fourstate check-fourstate-engine check-fourstate-top check-fourstate-netlist \
        check-fourstate-engine-netlist check-fourstate-top-netlist check-recursion \
        check-scan check-scan-engine check-scan-top check-slvt

SIGNOFF_CHECKS += check-fourstate check-fourstate-netlist check-recursion check-scan check-slvt

# RELEASE 1.1
# The recipes above run again in a make of their own on the patched copy of
# the RTL and probes, its vectors and the ECO's layouts. The layouts are made
# by the ECO's sign-off targets, and a check here reads them as they are.
ECO_CHECKS_DIR           ?= $(ECO_DIR)/checks
ECO_CHECKS_TONES         ?= $(ECO_SRC)/tests/cases/tones.hex
ECO_ENGINE_FINAL_NETLIST ?= $(ECO_ENGINE_DIR)/6_final.v
ECO_TOP_FINAL_NETLIST    ?= $(ECO_TOP_BUILD)/6_final.v

ECO_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_RTL="$(ECO_RTL)" \
                  CHECKS_TONES=$(ECO_CHECKS_TONES) CHECKS_PROBES=$(ECO_SRC)/tests/probe \
                  FOURSTATE_ENGINE_NETLIST=$(ECO_ENGINE_FINAL_NETLIST) FOURSTATE_TOP_NETLIST=$(ECO_TOP_FINAL_NETLIST) \
                  SCAN_ENGINE_NETLIST=$(ECO_ENGINE_FINAL_NETLIST) SCAN_TOP_NETLIST=$(ECO_TOP_FINAL_NETLIST) \
                  SLVT_ENGINE_DESIGN=$(ECO_ENGINE_DIR)/6_final.def SLVT_TOP_DESIGN=$(ECO_TOP_BUILD)/6_final.def

check-fourstate-eco check-fourstate-netlist-eco check-recursion-eco check-scan-eco: check-%-eco: eco-src
	$(ECO_CHECKS_MAKE) check-$*

check-slvt-eco:
	$(ECO_CHECKS_MAKE) check-slvt

.PHONY: check-fourstate-eco check-fourstate-netlist-eco check-recursion-eco check-scan-eco check-slvt-eco

ECO_CHECKS += check-fourstate-eco check-fourstate-netlist-eco check-recursion-eco check-scan-eco check-slvt-eco

# PARTITION TESTBENCH
# Each run builds the bench of sqrd_engine alone and runs it once. The wrapper
# passes every plusarg as the real path of a file, so a run's test and seed are
# given as empty files named after them, and the bench reads the last part of
# each path.
ENGINE_BENCH_RTL   ?= $(RTL)
ENGINE_BENCH_CASES ?= tests/cases
ENGINE_BENCH_DIR   ?= $(CHECKS_DIR)/engine_bench
ENGINE_BENCH_FILE  ?= eco/tb/sqrd_engine_tb.sv
ENGINE_BENCH_RUNS  := workload-1 scales-1 source-1 source-2 beat_wait-1 sink-1 sink-2 sink-3 reset-1 reset-2 \
                      short_reset-3 framing-1

check-engine-bench:
	@failed=""; \
	for run in $(ENGINE_BENCH_RUNS); do \
	  test=$${run%-*}; seed=$${run##*-}; work=$(ENGINE_BENCH_DIR)/$$run; \
	  echo "run $$test seed $$seed"; \
	  mkdir -p $$work/test $$work/seed && touch $$work/test/$$test $$work/seed/$$seed; \
	  $(CHECKS_SIM) $$work sqrd_engine_tb BENCH \
	    $(ENGINE_BENCH_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECKS_MODELS) $(ENGINE_BENCH_FILE) \
	    +test=$$work/test/$$test +seed=$$work/seed/$$seed +cases=$(ENGINE_BENCH_CASES) \
	    || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL: runs$$failed" >&2; exit 1; fi; \
	echo "BENCH PASS: all $(words $(ENGINE_BENCH_RUNS)) runs of sqrd_engine_tb"

.PHONY: check-engine-bench

# The bench on release 1.1, its patched RTL and its vectors.
check-engine-bench-eco: eco-src
	$(MAKE) --no-print-directory check-engine-bench ENGINE_BENCH_RTL="$(ECO_RTL)" \
	  ENGINE_BENCH_CASES=$(ECO_SRC)/tests/cases ENGINE_BENCH_DIR=$(ECO_DIR)/checks/engine_bench

ECO_CHECKS += check-engine-bench-eco

.PHONY: check-engine-bench-eco

# RELEASE 1.2
# The strict sts_busy benches of release 1.2. The partition bench also runs on
# release 1.1's RTL, which must fail it, so that target is in no check list.
R12_CHECKS_DIR ?= $(R12_DIR)/checks

check-engine-bench-1_2: r12-src
	$(MAKE) --no-print-directory check-engine-bench ENGINE_BENCH_RTL="$(R12_RTL)" \
	  ENGINE_BENCH_FILE=$(R12_SRC)/tb/sqrd_engine_tb.sv ENGINE_BENCH_CASES=$(R12_SRC)/tests/cases \
	  ENGINE_BENCH_DIR=$(R12_CHECKS_DIR)/engine_bench

check-engine-bench-strict-1_1: r12-src
	$(MAKE) --no-print-directory check-engine-bench ENGINE_BENCH_RTL="$(ECO_RTL)" \
	  ENGINE_BENCH_FILE=$(R12_SRC)/tb/sqrd_engine_tb.sv ENGINE_BENCH_CASES=$(ECO_SRC)/tests/cases \
	  ENGINE_BENCH_DIR=$(R12_CHECKS_DIR)/engine_bench_strict_1_1

R12_CHECKS += check-engine-bench-1_2

# A few runs of the top's bench, named and passed as in the partition bench.
TOP_BENCH_RTL   ?= $(R12_RTL)
TOP_BENCH_CASES ?= $(R12_SRC)/tests/cases
TOP_BENCH_FILE  ?= $(R12_SRC)/tb/sqrd_top_tb.sv
TOP_BENCH_DIR   ?= $(R12_CHECKS_DIR)/top_bench
TOP_BENCH_RUNS  := workload-1 random-1 reset_core-1

check-top-bench:
	@failed=""; \
	for run in $(TOP_BENCH_RUNS); do \
	  test=$${run%-*}; seed=$${run##*-}; work=$(TOP_BENCH_DIR)/$$run; \
	  echo "run $$test seed $$seed"; \
	  mkdir -p $$work/test $$work/seed && touch $$work/test/$$test $$work/seed/$$seed; \
	  $(CHECKS_SIM) $$work sqrd_top_tb BENCH \
	    $(TOP_BENCH_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECKS_MODELS) $(TOP_BENCH_FILE) \
	    +test=$$work/test/$$test +seed=$$work/seed/$$seed +cases=$(TOP_BENCH_CASES) \
	    || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL: runs$$failed" >&2; exit 1; fi; \
	echo "BENCH PASS: all $(words $(TOP_BENCH_RUNS)) runs of sqrd_top_tb"

check-top-bench-1_2: r12-src
	$(MAKE) --no-print-directory check-top-bench

check-top-bench-strict-1_1: r12-src
	$(MAKE) --no-print-directory check-top-bench TOP_BENCH_RTL="$(ECO_RTL)" \
	  TOP_BENCH_CASES=$(ECO_SRC)/tests/cases TOP_BENCH_DIR=$(R12_CHECKS_DIR)/top_bench_strict_1_1

R12_CHECKS += check-top-bench-1_2

.PHONY: check-engine-bench-1_2 check-engine-bench-strict-1_1 check-top-bench check-top-bench-1_2 \
        check-top-bench-strict-1_1

# Release 1.2 reruns release 1.1's checks on its patched copy and its layouts.
R12_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(R12_CHECKS_DIR) CHECKS_RTL="$(R12_RTL)" \
                  CHECKS_TONES=$(R12_SRC)/tests/cases/tones.hex CHECKS_PROBES=$(R12_SRC)/tests/probe \
                  FOURSTATE_ENGINE_NETLIST=$(R12_ENGINE_DIR)/6_final.v FOURSTATE_TOP_NETLIST=$(R12_TOP_BUILD)/6_final.v \
                  SCAN_ENGINE_NETLIST=$(R12_ENGINE_DIR)/6_final.v SCAN_TOP_NETLIST=$(R12_TOP_BUILD)/6_final.v \
                  SLVT_ENGINE_DESIGN=$(R12_ENGINE_DIR)/6_final.def SLVT_TOP_DESIGN=$(R12_TOP_BUILD)/6_final.def

check-fourstate-1_2 check-fourstate-netlist-1_2 check-recursion-1_2 check-scan-1_2: check-%-1_2: r12-src
	$(R12_CHECKS_MAKE) check-$*

check-slvt-1_2:
	$(R12_CHECKS_MAKE) check-slvt

.PHONY: check-fourstate-1_2 check-fourstate-netlist-1_2 check-recursion-1_2 check-scan-1_2 check-slvt-1_2

R12_CHECKS += check-fourstate-1_2 check-fourstate-netlist-1_2 check-recursion-1_2 check-scan-1_2 check-slvt-1_2

# RELEASE 1.3
# Release 1.3 is judged by release 1.2's benches and vectors, unchanged, on
# its own RTL and layouts.
R13_CHECKS_DIR ?= $(R13_DIR)/checks

check-engine-bench-1_3: r13-src
	$(MAKE) --no-print-directory check-engine-bench ENGINE_BENCH_RTL="$(R13_RTL)" \
	  ENGINE_BENCH_FILE=$(R13_SRC)/tb/sqrd_engine_tb.sv ENGINE_BENCH_CASES=$(R13_SRC)/tests/cases \
	  ENGINE_BENCH_DIR=$(R13_CHECKS_DIR)/engine_bench

check-top-bench-1_3: r13-src
	$(MAKE) --no-print-directory check-top-bench TOP_BENCH_RTL="$(R13_RTL)" TOP_BENCH_CASES=$(R13_SRC)/tests/cases \
	  TOP_BENCH_FILE=$(R13_SRC)/tb/sqrd_top_tb.sv TOP_BENCH_DIR=$(R13_CHECKS_DIR)/top_bench

R13_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(R13_CHECKS_DIR) CHECKS_RTL="$(R13_RTL)" \
                  CHECKS_TONES=$(R13_SRC)/tests/cases/tones.hex CHECKS_PROBES=$(R13_SRC)/tests/probe \
                  FOURSTATE_ENGINE_NETLIST=$(R13_ENGINE_DIR)/6_final.v FOURSTATE_TOP_NETLIST=$(R13_TOP_BUILD)/6_final.v \
                  SCAN_ENGINE_NETLIST=$(R13_ENGINE_DIR)/6_final.v SCAN_TOP_NETLIST=$(R13_TOP_BUILD)/6_final.v \
                  SLVT_ENGINE_DESIGN=$(R13_ENGINE_DIR)/6_final.def SLVT_TOP_DESIGN=$(R13_TOP_BUILD)/6_final.def

check-fourstate-1_3 check-fourstate-netlist-1_3 check-recursion-1_3 check-scan-1_3: check-%-1_3: r13-src
	$(R13_CHECKS_MAKE) check-$*

check-slvt-1_3:
	$(R13_CHECKS_MAKE) check-slvt

.PHONY: check-engine-bench-1_3 check-top-bench-1_3 check-fourstate-1_3 check-fourstate-netlist-1_3 \
        check-recursion-1_3 check-scan-1_3 check-slvt-1_3

R13_CHECKS += check-engine-bench-1_3 check-top-bench-1_3 check-fourstate-1_3 check-fourstate-netlist-1_3 \
              check-recursion-1_3 check-scan-1_3 check-slvt-1_3

# RELEASE 1.4
# Release 1.4 keeps release 1.3's partition and gives each of its chains a
# port of its own at the top. Its benches and probes follow the 36 scan ports.
R14_CHECKS_DIR ?= $(R14_DIR)/checks
R14_TOP_BUILD  ?= $(R14_DIR)/sqrd_top
R14_ENGINE_FINAL_NETLIST = $(R13_ENGINE_DIR)/6_final.v
R14_TOP_FINAL_NETLIST    = $(R14_TOP_BUILD)/6_final.v

check-engine-bench-1_4: r14-src
	$(MAKE) --no-print-directory check-engine-bench ENGINE_BENCH_RTL="$(R14_RTL)" \
	  ENGINE_BENCH_FILE=$(R14_SRC)/tb/sqrd_engine_tb.sv ENGINE_BENCH_CASES=$(R14_SRC)/tests/cases \
	  ENGINE_BENCH_DIR=$(R14_CHECKS_DIR)/engine_bench

check-top-bench-1_4: r14-src
	$(MAKE) --no-print-directory check-top-bench TOP_BENCH_RTL="$(R14_RTL)" TOP_BENCH_CASES=$(R14_SRC)/tests/cases \
	  TOP_BENCH_FILE=$(R14_SRC)/tb/sqrd_top_tb.sv TOP_BENCH_DIR=$(R14_CHECKS_DIR)/top_bench

R14_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(R14_CHECKS_DIR) CHECKS_RTL="$(R14_RTL)" \
                  CHECKS_TONES=$(R14_SRC)/tests/cases/tones.hex CHECKS_PROBES=$(R14_SRC)/tests/probe \
                  FOURSTATE_ENGINE_NETLIST=$(R14_ENGINE_FINAL_NETLIST) FOURSTATE_TOP_NETLIST=$(R14_TOP_FINAL_NETLIST) \
                  SCAN_ENGINE_NETLIST=$(R14_ENGINE_FINAL_NETLIST) SCAN_TOP_NETLIST=$(R14_TOP_FINAL_NETLIST) \
                  SLVT_ENGINE_DESIGN=$(R13_ENGINE_DIR)/6_final.def SLVT_TOP_DESIGN=$(R14_TOP_BUILD)/6_final.def

check-fourstate-1_4 check-fourstate-netlist-1_4 check-recursion-1_4: check-%-1_4: r14-src
	$(R14_CHECKS_MAKE) check-$*

check-slvt-1_4:
	$(R14_CHECKS_MAKE) check-slvt

# SCAN CHAINS
# Chain 4p + c is chain c of u_engine<p>, and chains 32 to 35 hold the top's
# own flops, est_clk's in one and core_clk's in three. Each flop's clock is
# traced through the clock tree to a port of the top. No chain may be longer
# than the longest chain of one partition, hold flops of both clocks or end on
# the first stage of a synchronizer. Every sqrd_sync instance names its flops
# stage[0] and stage[1], and no other module has a register named stage, so
# the pattern finds the first stage of each of them.
R14_SCAN_CHAINS     := 36
R14_SCAN_MAX_LENGTH := 1644
R14_SCAN_RULES       = --max-length $(R14_SCAN_MAX_LENGTH) --single-clock --first-stage '(^|\.)stage\[0\]' \
                       --partition-chains 4

check-chains-1_4:
	python3 scripts/scan_chains.py $(R14_TOP_FINAL_NETLIST) $(R14_ENGINE_FINAL_NETLIST) --top sqrd_top \
	  --chains $(R14_SCAN_CHAINS) $(R14_SCAN_RULES) --out $(R14_CHECKS_DIR)/chains/chains.txt

# The shift simulation through the partition alone is release 1.3's.
check-scan-1_4: r14-src
	$(R14_CHECKS_MAKE) check-scan-engine
	python3 scripts/scan_chains.py $(R14_TOP_FINAL_NETLIST) $(R14_ENGINE_FINAL_NETLIST) --top sqrd_top \
	  --chains $(R14_SCAN_CHAINS) --out $(R14_CHECKS_DIR)/scan_top/chains.txt
	$(CHECKS_SIM) $(R14_CHECKS_DIR)/scan_top scan_shift_top_tb SCAN --netlist \
	  $(R14_CHECKS_DIR)/cells/asap7_cells.v $(CHECKS_MODELS) $(R14_ENGINE_FINAL_NETLIST) $(R14_TOP_FINAL_NETLIST) \
	  $(R14_SRC)/tests/probe/scan_shift_top_tb.sv +chains=$(R14_CHECKS_DIR)/scan_top/chains.txt

# PORTS
# Every pin of the top but the scan_in and scan_out bits keeps release 1.0's
# shape, layer, place and order.
check-top-ports-1_4:
	python3 scripts/check_top_ports.py $(R14_TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.def \
	  --scan-width $(R14_SCAN_CHAINS)

.PHONY: check-engine-bench-1_4 check-top-bench-1_4 check-fourstate-1_4 check-fourstate-netlist-1_4 \
        check-recursion-1_4 check-slvt-1_4 check-chains-1_4 check-scan-1_4 check-top-ports-1_4

R14_CHECKS += check-top-bench-1_4 check-engine-bench-1_4 check-fourstate-1_4 check-fourstate-netlist-1_4 \
              check-recursion-1_4 check-scan-1_4 check-slvt-1_4 check-chains-1_4 check-top-ports-1_4
