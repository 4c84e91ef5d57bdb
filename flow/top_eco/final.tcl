set input_db 5_2_repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top load.tcl]

# SAVE
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/6_final.spef

set mode func
source [file join [file dirname [info script]] timing.tcl]
