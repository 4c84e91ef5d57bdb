# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists input_db]} {
  read_db $::env(ENGINE_DIR)/$input_db.odb
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
if {![info exists sdc_file]} {
  set sdc_file $::env(SDC_FILE)
}
tee -variable sdc_messages [list read_sdc $sdc_file]

# A constraint whose objects are not found would quietly do nothing.
if {[regexp -line {^.* not found\.$} $sdc_messages missing]} {
  utl::error FLW 5 "$sdc_file names an object that the design lacks: $missing"
}
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATES
# Clock wires are estimated on M5, which the tree uses, in place of the
# platform's mean, which is about three times as resistive.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
