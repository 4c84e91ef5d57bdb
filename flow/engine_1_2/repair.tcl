set input_odb $::env(R12_DIR)/3_route.odb
source $::env(R12_FLOW)/load.tcl
read_spef $::env(R12_DIR)/3_route.spef

set block [ord::get_db_block]
set setup_margin $::env(R12_SETUP_MARGIN)
set hold_margin $::env(R12_HOLD_MARGIN)
foreach corner $::env(CORNERS) {
  puts "routed patch, $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

# The stage writes its input unchanged for as long as the routed patch meets
# setup and hold at both corners.
if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} {
  puts "repair: none needed"
  set out [open $::env(R12_DIR)/reports/4_repair.txt w]
  puts $out "cells changed 0"
  puts $out "nets touched 0"
  close $out
  write_db $::env(R12_DIR)/4_repair.odb
} else {

  # STATE BEFORE REPAIR
  source $::env(R12_FLOW)/fillers.tcl
  set fillers [take_out_fillers]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  # REPAIR
  # Repair runs on the extracted wires and moves no cell, so that only new
  # and resized cells are placed again below.
  set store_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
    -filter "name == clk"]
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $store_clocks
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  unset_clock_uncertainty -hold $store_clocks

  # CHANGED CELLS
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  put_back_fillers $fillers $changed
  check_placement -verbose

  # WIRES
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(R12_DIR)/reports/4_repair_congestion.rpt

  detailed_route \
    -output_drc $::env(R12_DIR)/reports/4_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  check_antennas -report_file $::env(R12_DIR)/reports/4_repair_antenna.rpt

  set out [open $::env(R12_DIR)/reports/4_repair.txt w]
  puts $out "cells changed [llength $changed]"
  puts $out "nets touched [dict size $touched]"
  foreach inst $changed {
    puts $out "changed [$inst getName] [[$inst getMaster] getName]"
  }
  close $out
  puts "repair: [llength $changed] cells changed, [dict size $touched] nets rerouted"
  write_db $::env(R12_DIR)/4_repair.odb
}
