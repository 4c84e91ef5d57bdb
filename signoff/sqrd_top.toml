include = ["signoff/sqrd_top.limits.toml", "signoff/sqrd_top.power.toml"]
design = "designs/sqrd_top.json"
patience = 3

[files]
synth = "build/synth_top/sqrd_top.v"
def = "build/sqrd_top/6_final.def"
gds = "build/sqrd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sqrd_engine"
lef = "build/sqrd_engine/abstract/sqrd_engine.lef"
gds = "build/sqrd_engine/6_final.gds"
lib = { slow = "build/sqrd_engine/abstract/sqrd_engine_slow.lib", fast = "build/sqrd_engine/abstract/sqrd_engine_fast.lib", typical = "build/sqrd_engine/abstract/sqrd_engine_typical.lib" }

# PORTS
# The specification's budgets of the data ports in functional mode stand in
# the locked limits. These entries add drivers, loads, the scan ports and the
# shift mode, where both clocks run at 10 ns.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["est_valid", "est_data*", "det_ready"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["est_ready"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["det_valid", "det_data*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["sts_*"]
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
reason = "chains 4 and 5 of the top are stitched after placement, and chains 0 to 3 are stitched inside the partitions"

[[crossing]]
scheme = "synchroniser"
from = ["u_est_fifo.write_pointer_gray*", "u_est_fifo.read_pointer_gray*"]
reason = "Gray pointers of the estimate FIFO, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_est_rst_sync.stage*", "u_reset.flush_active*"]
reason = "the synchronized estimator reset into core_clk, and the FIFO flush into est_clk"

[[crossing]]
scheme = "qualified"
from = ["u_est_fifo.g_entry*"]
reason = "FIFO words, read into the head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "est_rst_n"]
modes = ["func"]
reason = "raw resets, each into its synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "est_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take the scan path, and the raw resets reach only their unused data pins"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held at 0 in functional mode"
