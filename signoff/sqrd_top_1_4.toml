include = ["signoff/sqrd_top.limits.toml", "signoff/sqrd_top.power.toml"]
design = "designs/sqrd_top_1_4.json"
patience = 3

# The partition's build, its views written from sign-off's parasitics, and
# its own sign-off run.
[vars]
partition = "build/release_1_3/sqrd_engine"
views = "build/release_1_4/views/sqrd_engine"
partition_signoff = "build/signoff/sqrd_engine_1_4"

# The top is not synthesized again. Its netlist of release 1.0 gets the new
# scan ports and chain wiring of the RTL by script, and stays the start of the
# equivalence check.
[files]
synth = "build/release_1_4/synth_top/sqrd_top.v"
def = "build/release_1_4/sqrd_top/6_final.def"
gds = "build/release_1_4/sqrd_top/6_final.gds"

[frozen]
start = "build/sqrd_top/6_final.def"
keep = ["placement", "clock_tree", "outline"]
except = ["rebuffer2074", "load_slew3060", "rebuffer90", "rebuffer94", "rebuffer91", "rebuffer2076", "rebuffer96", "rebuffer98"]
reason = "release 1.4 changes only the top's scan chains, by an ECO on the routed release 1.0 top: scan ports are added and placed on the edges, the chains are wired again and buffers are added, while every other cell of release 1.0 and the clock tree stay where they are. The eight cells excepted are the spine repeaters of the chain links from u_engine3 back to u_engine4, which the chains of 1.4 no longer use"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_top_1_4.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_top_1_4.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release_1_4/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sqrd_engine"
lef = "$views/sqrd_engine.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/sqrd_engine_slow.lib", fast = "$views/sqrd_engine_fast.lib", typical = "$views/sqrd_engine_typical.lib" }
report = "$partition_signoff/report.json"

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
reason = "chains 32 to 35 of the top are stitched after placement, and chains 0 to 31 are stitched inside the partitions"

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
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held at 0 in functional mode"

[[crossing]]
scheme = "static"
from = ["u_engine*.sts_norm_clamp"]
reason = "the partition of releases 1.1 to 1.4 drives sts_norm_clamp low (its norms cannot fall below zero), so its view has no arc on the pin and the status stage samples a constant"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["det_data[200]", "det_data[201]", "det_data[202]", "det_data[203]", "det_data[204]", "det_data[205]", "det_data[206]", "det_data[207]", "det_data[208]", "det_data[209]", "det_data[210]", "det_data[211]", "det_data[212]", "det_data[213]", "det_data[214]", "det_data[215]", "det_data[216]", "det_data[217]", "det_data[218]", "det_data[219]", "det_data[220]", "det_data[221]", "det_data[222]", "det_data[223]", "det_data[224]", "det_data[225]", "det_data[226]", "det_data[227]", "det_data[228]", "det_data[229]", "det_data[230]", "det_data[231]", "det_data[232]", "det_data[233]", "det_data[234]", "det_data[235]", "det_data[236]", "det_data[237]", "det_data[238]", "det_data[239]", "det_data[240]", "det_data[241]", "det_data[242]", "det_data[243]", "det_data[244]", "det_data[245]", "det_data[246]", "det_data[247]", "det_data[248]"]
reason = "bits 248:200 of a detector beat are zero by the interface"

[[allow]]
what = "unread_input"
names = ["est_data[192]", "est_data[193]", "est_data[194]", "est_data[195]", "est_data[196]", "est_data[197]", "est_data[198]", "est_data[199]", "est_data[200]", "est_data[201]", "est_data[202]", "est_data[203]", "est_data[204]", "est_data[205]", "est_data[206]", "est_data[207]", "est_data[208]", "est_data[209]", "est_data[210]", "est_data[211]", "est_data[212]", "est_data[213]", "est_data[214]", "est_data[215]", "est_data[216]", "est_data[217]", "est_data[218]", "est_data[219]", "est_data[220]", "est_data[221]", "est_data[222]", "est_data[223]", "est_data[224]", "est_data[225]", "est_data[226]", "est_data[227]", "est_data[228]", "est_data[229]", "est_data[230]", "est_data[231]", "est_data[232]", "est_data[233]", "est_data[234]", "est_data[235]", "est_data[236]", "est_data[237]", "est_data[238]", "est_data[239]", "est_data[240]", "est_data[241]", "est_data[242]", "est_data[243]", "est_data[244]", "est_data[245]", "est_data[246]", "est_data[247]", "est_data[248]", "est_data[249]"]
reason = "bits 249:192 of an estimate beat are reserved and ignored by the interface"
