source $::env(ENGINE_FLOW)/load.tcl
source $::env(ENGINE_DIR)/floorplan/floorplan.tcl
source $::env(ENGINE_DIR)/floorplan/pins.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# STORE MACROS
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# PINS
set die_top [lindex $die_area 3]
foreach place $pin_places {
  lassign $place name x
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_top] -force_to_die_boundary
}

# HOLD BUFFER ROOM
# Soft blockages keep the global placer off the strips beside the macro pins,
# and leave them to the buffers that hold repair puts at the macro inputs.
foreach band $hold_bands {
  create_blockage -region $band -soft
}

write_db $::env(ENGINE_DIR)/2_1_floorplan.odb
