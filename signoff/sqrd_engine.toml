include = "signoff/sqrd_engine.limits.toml"
design = "designs/sqrd_engine.json"

# The RTL check proves the products and squares within its time limits only in
# part, and a longer limit leaves fewer of them to random cycles.
patience = 4

[files]
synth = "build/synth_engine/sqrd_engine.v"
def = "build/sqrd_engine/6_final.def"
gds = "build/sqrd_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
