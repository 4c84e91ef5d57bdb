set input_db 6_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top load.tcl]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)

set mode shift
source [file join [file dirname [info script]] timing.tcl]
