set input_db 5_4_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top load.tcl]

# FILL
# The fillers of release 1.0 stand where no new cell took their place, and
# only the sites left open are filled again. The new fillers take a prefix of
# their own, because the default names are made from the row and site, and
# would repeat the names of release fillers of another size.
filler_placement -prefix FILLER_ECO14_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SAVE
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/6_final.spef

set mode func
source [file join [file dirname [info script]] .. top_eco timing.tcl]
