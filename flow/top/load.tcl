# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists input_db]} {
  read_db $::env(RESULTS_DIR)/$input_db.odb
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  if {[info exists partition_lef]} {
    read_lef $partition_lef
  } else {
    read_lef $::env(TOP_PARTITION_LEF)
  }
  if {[info exists input_def]} {
    read_def $::env(RESULTS_DIR)/$input_def.def
  } else {
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(DESIGN_NAME)
  }
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)

# WIRE ESTIMATES
# The platform's clock wire estimate is about three times the resistance of
# the M5 that the tree's trunks use along the spine.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
if {[info exists input_db]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set_thread_count $::env(NUM_CORES)
