# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $input_odb

# CONSTRAINTS
# The database comes from a routed tree, so port budgets count from its
# mean clock arrival.
set ::clock_tree_built 1
if {![info exists sdc_file]} {
  set sdc_file $::env(SDC_FILE)
}
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -line {^.* not found\.$} $sdc_messages missing]} {
  utl::error FLW 5 "$sdc_file names an object that the design lacks: $missing"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
