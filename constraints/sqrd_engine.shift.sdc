# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# SHIFT
# Scan enable is held at 1, so only the chains and the logic that stays live
# beside them (the store and the clock gates) are timed.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

set inputs [get_ports {in_valid in_data* out_ready core_rst_n}]
set outputs [get_ports {in_ready out_valid out_data* sts_*}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min 0 $outputs
