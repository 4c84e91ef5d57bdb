set input_db 4_cts
set ::clock_tree_built 1
source $::env(ENGINE_FLOW)/load.tcl
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# ROUTE
global_route -congestion_report_file $::env(ENGINE_DIR)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
set store_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
  -filter "name == clk"]
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $store_clocks
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
unset_clock_uncertainty -hold $store_clocks
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/reports/5_1_congestion_final.rpt

estimate_parasitics -global_routing
set stage 5_1_grt
source $::env(ENGINE_FLOW)/report.tcl

write_db $::env(ENGINE_DIR)/5_1_grt.odb
