set name $::env(REPORTS_DIR)/6_final_$mode

# PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > ${name}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > ${name}_hold.rpt

# SUMMARY
# The libraries count time in ps, the summary in ns.
set summary [open $name.summary w]
puts $summary "stage 6_final"
puts $summary "mode $mode"
foreach corner $::env(CORNERS) {
  puts $summary "setup_${corner}_ns [format %.5f [expr {[worst_slack -max -corner $corner] / 1000.0}]]"
  puts $summary "hold_${corner}_ns [format %.5f [expr {[worst_slack -min -corner $corner] / 1000.0}]]"
}
puts $summary "setup_tns_ns [format %.5f [expr {[total_negative_slack -max] / 1000.0}]]"
puts $summary "hold_tns_ns [format %.5f [expr {[total_negative_slack -min] / 1000.0}]]"
close $summary
puts [exec cat $name.summary]
