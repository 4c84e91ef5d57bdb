set input_db 6_final
set ::clock_tree_built 1
set sdc_file $::env(SHIFT_SDC_FILE)
source $::env(ENGINE_FLOW)/load.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
set stage 6_final_shift
source $::env(ENGINE_FLOW)/report.tcl
