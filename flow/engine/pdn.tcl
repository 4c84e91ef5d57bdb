set input_db 2_3_taps
source $::env(ENGINE_FLOW)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails are doubled on M2, as in the kit's own grid, to give the stack
# from the M5 straps a landing at every crossing. There are no M4 straps,
# because straps parallel to the rails block those stacks in a band about
# 1.4 um wide, and pdngen makes no via from an M2 rail to an M4 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# STORE MACROS
# Their supply pins are M4 bars across the whole macro, reached from the M5
# straps that pass over them.
set halo $::env(MACRO_PLACE_HALO)
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid store -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ENGINE_DIR)/2_floorplan.odb
write_def $::env(ENGINE_DIR)/2_floorplan.def
