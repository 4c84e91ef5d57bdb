set input_db 4_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -top_routing_layer $::env(MAX_ROUTING_LAYER)

# REPORTS
report_wns > $reports/5_route_summary.rpt
report_tns >> $reports/5_route_summary.rpt
report_worst_slack -max >> $reports/5_route_summary.rpt
report_worst_slack -min >> $reports/5_route_summary.rpt
puts [exec cat $reports/5_route_summary.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
