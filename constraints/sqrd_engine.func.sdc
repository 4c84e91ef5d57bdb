# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The store macros have a typical view only, so they get 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
# Every port of the partition meets a register on both sides: the top's last
# scatter or gather stage in the spine, and the partition's own port register.
# Neither side has logic, so the cycle is split evenly: 450 ps outside, and
# 909 - 450 - 27 = 432 ps inside for the port buffer, up to 60 um of wire and
# setup. Outside, 450 ps covers the spine register's clock-to-output, a repeater
# and the wire from the spine to the north edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {in_valid in_data* out_ready core_rst_n scan_en scan_in*}]
set outputs [get_ports {in_ready out_valid out_data* sts_* scan_out*}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min 0 $outputs
