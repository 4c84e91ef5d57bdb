set level  $::env(READBACK_LEVEL)
set mode   $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views  $::env(READBACK_VIEWS)
set out    $::env(READBACK_OUT)

if {$corner eq "slow"} {
  set side setup
  set delay max
} elseif {$corner eq "fast"} {
  set side hold
  set delay min
} else {
  puts "readback: unknown corner $corner, expected slow or fast"
  exit 1
}

# INPUTS
set engine   $views/sqrd_engine/sqrd_engine
set top      $views/sqrd_top/sqrd_top
set design   [expr {$level eq "engine" ? "sqrd_engine" : "sqrd_top"}]
set sdc      $views/$design/$design.$mode.sdc
set libs     $::env(READBACK_LIBS)
set netlists [expr {$level eq "flat" ? [list $engine.v $top.v] : [list $views/$design/$design.v]}]
set spefs    [expr {$level eq "flat" ? [list ${top}_$corner.spef ${engine}_$corner.spef] \
                                     : [list $views/$design/${design}_$corner.spef]}]
set instances [lmap index {0 1 2 3 4 5 6 7} { string cat u_engine $index }]

set missing {}
foreach path [concat $libs $netlists $spefs [list $sdc]] {
  if {![file readable $path] || [file size $path] == 0} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    puts "readback: cannot read $path"
  }
  exit 1
}

# LIBRARIES
foreach lib $libs {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
# OpenSTA keeps the hierarchy when it links, so the flat session reads the
# partition's SPEF once for each copy, as the flat timing check does.
# openroad's link_design -hier left 206 ports of every copy partly
# unannotated, and its boundary stages up to 6 ps fast.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
read_spef [lindex $spefs 0]
if {$level eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance [lindex $spefs 1]
  }
}

# ANNOTATION
# Unannotated drivers are allowed only where nothing is loaded: adder outputs
# that synthesis left open, and the estimate bits that the top ignores.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation "\n"]
set first [lsearch -glob $lines {Found * unannotated drivers.}]
set second [lsearch -glob $lines {Found * partially unannotated drivers.}]
if {$first < 0 || $second < $first} {
  puts "readback: annotation report unparsed"
  exit 1
}
set unannotated [lindex $lines $first 1]
set partial [lindex $lines $second 1]
set loaded 0
foreach line [lrange $lines $first+1 $second-1] {
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    puts "readback: no pin or port $name"
    exit 1
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
puts "readback: $unannotated drivers unannotated, $loaded of them loaded, $partial in part"
if {$loaded || $partial} {
  report_parasitic_annotation -report_unannotated > $out/${level}_${mode}_${corner}_unannotated.rpt
  puts "readback: nets without parasitics, see $out/${level}_${mode}_${corner}_unannotated.rpt"
  exit 1
}

# CONSTRAINTS
# The top's SDC leaves the store macros to the partition, whose own SDC
# derates them, so a flat session sets the same derate.
read_sdc $sdc
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# RESULT
set prefix $out/${level}_${mode}_$corner
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $prefix.rpt
set worst [worst_slack -$delay]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  puts "readback: no worst slack, got '$worst'"
  exit 1
}
set line [format "readback %s %s %s %s %.6f %d" $level $mode $corner $side [expr {$worst / 1000.0}] $unannotated]
set result [open $prefix.result w]
puts $result $line
close $result
puts $line
