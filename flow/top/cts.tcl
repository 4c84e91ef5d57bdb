set input_db 3_place
source [file join [file dirname [info script]] load.tcl]

# CLOCK TREE
# core_clk runs along the spine to the partitions' clock pins and the top's
# own flops. Each partition's clock pin carries its insertion delay in the
# abstract's timing view, so the tree reaches those pins earlier than the
# top's flops by that much. est_clk gets a tree of its own in the west strip.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) {*}$::env(ROUTER_CTS_ARGS)
set_propagated_clock [all_clocks]

# Port budgets are counted from the built tree, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/4_cts_hold.rpt
report_wns > $reports/4_cts_summary.rpt
report_tns >> $reports/4_cts_summary.rpt
report_worst_slack -max >> $reports/4_cts_summary.rpt
report_worst_slack -min >> $reports/4_cts_summary.rpt
report_design_area >> $reports/4_cts_summary.rpt
puts [exec cat $reports/4_cts_summary.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
