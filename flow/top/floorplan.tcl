source [file join [file dirname [info script]] load.tcl]
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# DIE, ROWS AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PARTITIONS
# place_macro moves each copy onto the tracks, mirrored ones included, so
# the placed origins are read back and reported rather than assumed.
foreach place $partition_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "partition %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

# ROWS OUTSIDE STRIPS AND SPINE
# Channels between partitions are plain, so their row pieces are removed
# before taps go in.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set keep 0
  foreach area $row_areas {
    lassign $area lx ly ux uy
    if {$cx > $lx && $cx < $ux && $cy > $ly && $cy < $uy} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed row pieces in the channels"

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# M7 RESERVATION
set m7 [$tech findLayer M7]
foreach band $m7_bands {
  lassign $band lx ly ux uy
  odb::dbObstruction_create $block $m7 \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}
puts "M7 bands: [llength $m7_bands]"

# SCAN FLOPS
# The swap replaces every flop, so the constraints are read again to bind
# their exceptions to the new cells.
source $::env(SCRIPTS_DIR)/scan_swap.tcl
read_sdc $::env(SDC_FILE)

# EDGE PINS
source $::env(TOP_PINS_TCL)

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# SAVE
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
