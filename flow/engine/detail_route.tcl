set input_db 5_1_grt
set ::clock_tree_built 1
source $::env(ENGINE_FLOW)/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(ENGINE_DIR)/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $::env(ENGINE_DIR)/reports/5_2_antenna.rpt

write_db $::env(ENGINE_DIR)/5_route.odb
