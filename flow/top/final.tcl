set input_db 5_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SAVE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/6_final.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/6_final_hold.rpt
report_wns > $reports/6_final_summary.rpt
report_tns >> $reports/6_final_summary.rpt
report_worst_slack -max >> $reports/6_final_summary.rpt
report_worst_slack -min >> $reports/6_final_summary.rpt
report_design_area >> $reports/6_final_summary.rpt
puts [exec cat $reports/6_final_summary.rpt]
