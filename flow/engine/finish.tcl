set input_db 5_route
set ::clock_tree_built 1
source $::env(ENGINE_FLOW)/load.tcl
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(ENGINE_DIR)/6_final.odb
write_def $::env(ENGINE_DIR)/6_final.def
write_verilog $::env(ENGINE_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(ENGINE_DIR)/6_final_pg.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
write_spef $::env(ENGINE_DIR)/6_final.spef

set stage 6_final
source $::env(ENGINE_FLOW)/report.tcl
