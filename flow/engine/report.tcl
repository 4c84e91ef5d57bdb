set reports $::env(ENGINE_DIR)/reports

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
report_clock_skew > $reports/$stage.skew.rpt
tee -variable checks {check_setup -verbose}
set out [open $reports/$stage.checks.rpt w]
puts -nonewline $out $checks
close $out

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# SUMMARY
# The libraries count time in ps, the run table in ns.
set summary [open $reports/$stage.summary w]
puts $summary "stage $stage"
puts $summary "setup_wns_ns [format %.3f [expr {min(0, [worst_slack -max]) / 1000.0}]]"
puts $summary "setup_tns_ns [format %.3f [expr {[total_negative_slack -max] / 1000.0}]]"
puts $summary "setup_worst_ns [format %.3f [expr {[worst_slack -max] / 1000.0}]]"
puts $summary "hold_worst_ns [format %.3f [expr {[worst_slack -min] / 1000.0}]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
puts $summary "slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"
close $summary
puts [exec cat $reports/$stage.summary]
