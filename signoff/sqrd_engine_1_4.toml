include = "signoff/sqrd_engine.limits.toml"
design = "designs/sqrd_engine_1_4.json"

# The RTL check proves the products and squares within its time limits only in
# part, and a longer limit leaves fewer of them to random cycles.
patience = 4

# Release 1.4 hands over the partition of release 1.3, judged by the 1.4
# benches.
[files]
synth = "build/release_1_3/synth_engine/sqrd_engine.v"
def = "build/release_1_3/sqrd_engine/6_final.def"
gds = "build/release_1_3/sqrd_engine/6_final.gds"

# Release 1.3 is laid out again in release 1.0's outline. The top keeps its
# layout, so the partition must keep what the top's wires and rows meet.
[frozen]
start = "build/release_1_2/sqrd_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top keeps its release 1.0 layout, whose wires end on the partition's pins and whose rows of partitions are spaced for its outline. Release 1.3 recovers area by placing and routing the partition again from a smaller netlist, so placement and clock tree change and are not kept"

[[allow]]
what = "constant_output"
names = ["sts_norm_clamp"]
reason = "norms are taken from the working columns and cannot fall below zero, so release 1.1 never reports a clamp; the port stays for the top and the interface"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release_1_4/src/tb/models/fakeram_256x64.sv"]

# PORTS
# Every port meets a register on both sides, so each side takes half the
# cycle. The scan ports get a fifth of the 10 ns shift period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["in_valid", "in_data*", "out_ready", "core_rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["in_ready", "out_valid", "out_data*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["in_valid", "in_data*", "out_ready", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["in_ready", "out_valid", "out_data*", "sts_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into four chains after placement"

# PARTITION BENCH
# The bench of the partition alone reads the vectors of the copy. Its runs are
# those of its own make target, where the three seeds of the sink run give
# three levels of backpressure and the two seeds of the reset run its long and
# short resets.
[[extra_bench]]
top = "sqrd_engine_tb"
files = ["build/release_1_4/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/release_1_4/src/tb/sqrd_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +cases=build/release_1_4/src/tests/cases",
  "+test=scales +seed=1 +cases=build/release_1_4/src/tests/cases",
  "+test=source +seed=1 +cases=build/release_1_4/src/tests/cases",
  "+test=source +seed=2 +cases=build/release_1_4/src/tests/cases",
  "+test=beat_wait +seed=1 +cases=build/release_1_4/src/tests/cases",
  "+test=sink +seed=1 +cases=build/release_1_4/src/tests/cases",
  "+test=sink +seed=2 +cases=build/release_1_4/src/tests/cases",
  "+test=sink +seed=3 +cases=build/release_1_4/src/tests/cases",
  "+test=reset +seed=1 +cases=build/release_1_4/src/tests/cases",
  "+test=reset +seed=2 +cases=build/release_1_4/src/tests/cases",
  "+test=short_reset +seed=3 +cases=build/release_1_4/src/tests/cases",
  "+test=framing +seed=1 +cases=build/release_1_4/src/tests/cases"
]
