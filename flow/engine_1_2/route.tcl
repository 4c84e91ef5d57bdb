set input_odb $::env(R12_DIR)/2_patch.odb
source $::env(R12_FLOW)/load.tcl

# ROUTE
# The router keeps the wires that are left and routes the nets that lost
# theirs along the incremental guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(R12_DIR)/reports/3_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $::env(R12_DIR)/reports/3_route_antenna.rpt

write_db $::env(R12_DIR)/3_route.odb
