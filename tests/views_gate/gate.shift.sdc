# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# SHIFT
set_case_analysis 1 [get_ports scan_en]

# PORTS
set_input_delay -max 2000 -clock core_clk [get_ports {d enable}]
set_input_delay -min 0 -clock core_clk [get_ports {d enable}]
set_output_delay -max 2000 -clock core_clk [get_ports q_n]
set_output_delay -min 0 -clock core_clk [get_ports q_n]
