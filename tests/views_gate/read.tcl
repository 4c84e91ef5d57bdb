read_liberty $::env(VIEWS_GATE_LIB)
read_verilog $::env(VIEWS_GATE_CASE)/gate.v
link_design views_gate
read_sdc $::env(VIEWS_GATE_SDC)

# CLOCK AT THE GATED REGISTER
report_clock_properties
report_edges -from [get_pins u_branch/u_gate/CLK] -to [get_pins u_branch/u_gate/GCLK]
report_arrival [get_pins u_branch/u_capture/CLK]
report_checks -to [get_pins u_branch/u_capture/D] -path_delay max -format full_clock_expanded
report_checks -to [get_pins u_branch/u_capture/D] -path_delay min -format full_clock_expanded

# VERDICT
set missing {}
foreach delay {max min} {
  if {![llength [find_timing_paths -to [get_pins u_branch/u_capture/D] -path_delay $delay]]} {
    lappend missing $delay
  }
}
if {[llength $missing]} {
  puts "views gate: FAIL, u_branch/u_capture behind its clock gate has no [join $missing { or }] path in the written shift SDC"
  exit 1
}
puts "views gate: u_branch/u_capture behind its clock gate is timed for setup and hold in the written shift SDC"
