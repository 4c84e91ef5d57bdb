set input_db 3_2_stitch
source $::env(ENGINE_FLOW)/load.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) {*}$::env(ROUTER_PLACE_ARGS)

# REPAIR
# Every port that switches gets a buffer of its own, so that its load and
# drive are those of one known cell.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

write_db $::env(ENGINE_DIR)/3_3_repair.odb
