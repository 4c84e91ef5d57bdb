# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name est_clk -period 1111 [get_ports est_clk]
set_clock_uncertainty -setup 33 [get_clocks est_clk]
set_clock_uncertainty -hold 8 [get_clocks est_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set est [at_mean_arrival est_clk]

# ESTIMATE STREAM
set_input_delay {*}$est -max 500 [get_ports {est_valid est_data*}]
set_input_delay {*}$est -min 0 [get_ports {est_valid est_data*}]
set_output_delay {*}$est -max 500 [get_ports est_ready]
set_output_delay {*}$est -min 0 [get_ports est_ready]

# DETECTOR STREAM
set_output_delay {*}$core -max 400 [get_ports {det_valid det_data*}]
set_output_delay {*}$core -min 0 [get_ports {det_valid det_data*}]
set_input_delay {*}$core -max 500 [get_ports det_ready]
set_input_delay {*}$core -min 0 [get_ports det_ready]

# STATUS
set_output_delay {*}$core -max 450 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# SCAN
# Chain 4p+c is chain c of partition p, chain 32 holds the est_clk flops and
# chains 33 to 35 the top's core_clk flops.
# Chains 0 to 31 run through the partitions, so their ports leave the
# partition's own 450 ps outside budget mostly to the top.
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 32} {
    lappend core_chains $chain
  }
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set est_scan_inputs [get_ports {scan_in[32]}]
set est_scan_outputs [get_ports {scan_out[32]}]
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$est -max 200 $est_scan_inputs
set_input_delay {*}$est -min 0 $est_scan_inputs
set_output_delay {*}$est -max 200 $est_scan_outputs
set_output_delay {*}$est -min 0 $est_scan_outputs

# Scan enable feeds flops of both clocks and is held at 0 in this mode, so it
# is bounded as a static input rather than timed against either clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_en]
# Scan enable is static in this mode, so it has no hold check.
set_false_path -hold -from [get_ports scan_en]

# RESETS
# The raw resets are asynchronous and reach only their synchronizers in both
# clocks. Their delay is bounded by 909 ps, one functional core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n est_rst_n}]
# The raw resets are asynchronous, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n est_rst_n}]

# The synchronized estimator reset crosses into core_clk through a second
# synchronizer. Its delay is bounded by 909 ps, one functional core period.
set_max_delay 909 -ignore_clock_latency -from [get_pins *u_reset.u_est_rst_sync.stage*/CLK] -to [get_pins *u_reset.u_est_rst_to_core.stage*/D]
# The estimator reset crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_pins *u_reset.u_est_rst_sync.stage*/CLK] -to [get_pins *u_reset.u_est_rst_to_core.stage*/D]

# The FIFO flush crosses from core_clk into est_clk through a synchronizer.
# Its delay is bounded by 909 ps, one functional core period.
set_max_delay 909 -ignore_clock_latency -from [get_pins *u_reset.flush_active*/CLK] -to [get_pins *u_reset.u_flush_to_est.stage*/D]
# The flush crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_pins *u_reset.flush_active*/CLK] -to [get_pins *u_reset.u_flush_to_est.stage*/D]

# ESTIMATE FIFO
# The Gray write pointer crosses into core_clk. Bounding its skew to 909 ps,
# one functional core period, keeps the synchronized value within one step of
# the true pointer.
set_max_delay 909 -ignore_clock_latency -from [get_pins *u_est_fifo.write_pointer_gray*/CLK] -to [get_pins *u_est_fifo.u_write_pointer_sync.stage*/D]
# The write pointer crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_pins *u_est_fifo.write_pointer_gray*/CLK] -to [get_pins *u_est_fifo.u_write_pointer_sync.stage*/D]

# The Gray read pointer crosses into est_clk under the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_pins *u_est_fifo.read_pointer_gray*/CLK] -to [get_pins *u_est_fifo.u_read_pointer_sync.stage*/D]
# The read pointer crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_pins *u_est_fifo.read_pointer_gray*/CLK] -to [get_pins *u_est_fifo.u_read_pointer_sync.stage*/D]

# FIFO words are read into the head register only once the synchronized write
# pointer shows them, two core cycles after the write. The same 909 ps bound
# keeps each word ahead of the pointer that qualifies it.
set_max_delay 909 -ignore_clock_latency -from [get_pins *u_est_fifo.g_entry*u_entry.q*/CLK] -to [get_pins *u_est_fifo.u_head.q*/D]
# The FIFO words are held stable while they are read, so they have no hold check.
set_false_path -hold -from [get_pins *u_est_fifo.g_entry*u_entry.q*/CLK] -to [get_pins *u_est_fifo.u_head.q*/D]
