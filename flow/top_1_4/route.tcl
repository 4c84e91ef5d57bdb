set input_db 5_3_hold
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top load.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# CHANGED NETS
# The earlier stages took the wires off every net that they changed, so the
# nets to route are those without wires.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed $net
  }
}
puts "nets to route: [llength $changed]"

# GLOBAL ROUTE
# The edits were made in earlier sessions, which the incremental router did
# not see. Each changed net is reconnected at one pin inside the incremental
# window, so that the router takes it as changed.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_4_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set antennas [check_antennas -report_file $reports/5_4_antenna.rpt]

set violations 0
if {[file exists $reports/5_4_route_drc.rpt]} {
  set report [open $reports/5_4_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
set unrouted {}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set out [open $reports/5_4_route.txt w]
puts $out "nets routed again [llength $changed]"
puts $out "nets left without wires [llength $unrouted]"
puts $out "router violations $violations"
puts $out "antenna violations $antennas"
close $out
puts [exec cat $reports/5_4_route.txt]
if {[llength $unrouted] > 0 || $violations > 0 || $antennas > 0} {
  write_db $::env(RESULTS_DIR)/5_4_route_failed.odb
  utl::error FLW 50 "routing left $violations violations, $antennas antenna violations\
    and [llength $unrouted] nets without wires"
}

write_db $::env(RESULTS_DIR)/5_4_route.odb
