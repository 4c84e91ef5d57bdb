set input_db $::env(REPORT_STAGE)
if {[string index $input_db 0] >= 4} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)
set name $reports/$input_db

# PARASITICS
if {[string index $input_db 0] >= 5} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
    {*}$::env(ROUTER_EXTRACT_ARGS)
} else {
  estimate_parasitics -placement
}

# SETUP AT SS, HOLD AT FF
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $name.setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $name.hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
