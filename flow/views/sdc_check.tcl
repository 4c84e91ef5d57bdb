set path [lindex $argv 0]
if {$argc != 1 || ![file readable $path]} {
  puts "sdc check: cannot read '$path'"
  exit 1
}

# STANDARD SDC
set commands {
  current_design current_instance expr list set_hierarchy_separator set_units
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
  get_libs get_nets get_pins get_ports
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_max_delay set_max_time_borrow set_min_delay set_multicycle_path
  set_output_delay set_propagated_clock set_min_pulse_width
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
}

# The file is run in an interpreter that knows only these commands, so a
# helper proc, a source line or a variable stops it.
set sandbox [interp create -safe]
foreach command [$sandbox eval info commands] {
  $sandbox hide $command
}
set problems {}
proc record {command args} {
  global problems
  foreach word $args {
    if {[regexp {^(/|~|\.\.?/)|\.(tcl|sdc|lib|gz|v|spef|lef|def|odb|db)$} $word]} {
      lappend problems "$command names a file: $word"
    }
  }
  return "\[$command $args\]"
}
foreach command $commands {
  $sandbox alias $command record $command
}

# The header may set sdc_version and nothing else.
proc set_version {args} {
  global problems
  if {[llength $args] != 2 || [lindex $args 0] ne "sdc_version"} {
    lappend problems "set is used for more than sdc_version: set $args"
  }
}
$sandbox alias set set_version

set in [open $path]
set text [read $in]
close $in
foreach line [split $text "\n"] {
  if {[regexp {^\s*#} $line] && [regexp {\S+\.(tcl|sdc|lib|gz|v|spef|lef|def|odb|db)\M} $line file]} {
    lappend problems "a comment names a file: $file"
  }
}
if {[catch {$sandbox eval $text} message]} {
  lappend problems "not standard SDC: $message"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "sdc check: $path: $problem"
  }
  exit 1
}
puts "sdc check: $path uses standard SDC commands only"
