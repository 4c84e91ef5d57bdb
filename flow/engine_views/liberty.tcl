set corner  $::env(VIEWS_CORNER)
set out     $::env(VIEWS_OUT)
set signoff $::env(VIEWS_SIGNOFF)

# Sign-off extracts the final DEF once and writes the same parasitics under
# each corner's name, typical included.
set spef    $signoff/parasitics/[dict get {slow SS fast FF typical TT} $corner].spef
set netlist $signoff/layout/final.v

foreach path [list $spef $netlist $::env(VIEWS_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    utl::error FLW 40 "cannot read $path"
  }
}

# TIMING VIEW CONSTRAINTS
# The view is written without the ports' driving cells, because the model
# would count the clock driver into every arc and the top would read hold
# from the partition as better than it is.
set in [open $::env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set sdc_file $out/logs/sqrd_engine.view.$corner.sdc
set sdc [open $sdc_file w]
puts $sdc [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}] "\n"]
close $sdc

# LIBRARIES
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}

# DESIGN
# The netlist and the parasitics are the ones that sign-off wrote from the
# final DEF, so that the view times the wires that sign-off and flat timing
# read.
read_verilog $netlist
link_design sqrd_engine
read_spef $spef

# ANNOTATION
# A driver without parasitics is allowed only where nothing is loaded.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation "\n"]
set first [lsearch -glob $lines {Found * unannotated drivers.}]
set second [lsearch -glob $lines {Found * partially unannotated drivers.}]
if {$first < 0 || $second < $first} {
  utl::error FLW 41 "annotation report unparsed"
}
set loaded 0
foreach name [lrange $lines $first+1 $second-1] {
  set name [string trim $name]
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
set partial [lindex $lines $second 1]
puts "views: [lindex $lines $first 1] drivers unannotated, $loaded of them loaded, $partial in part"
if {$loaded || $partial} {
  utl::error FLW 42 "$spef leaves loaded nets of $netlist without parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc_file]
if {[regexp -line {^.* not found\.$} $messages missing]} {
  utl::error FLW 43 "$sdc_file names an object that the design lacks: $missing"
}
set_propagated_clock [all_clocks]

# LIBERTY VIEW
write_timing_model -corner $corner -library_name sqrd_engine_$corner $out/sqrd_engine_$corner.lib
