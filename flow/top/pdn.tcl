# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND LOCAL STRAPS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# The M5 straps continue the partitions' own, at their pitch and places, so
# they stand in the gaps between the partitions' pins where they cross the
# spine.
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -spacing $m5_strap_spacing -starts_with GROUND
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
  -offset $m6_strap_offset -spacing $m6_strap_spacing

# MESH
# The M7 straps sit only between the reserved bands, so every via stack from
# the mesh down to M6 stays out of them.
foreach offset $m7_strap_offsets {
  add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -offset $offset -spacing $m7_strap_spacing -starts_with POWER
}
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset $m8_strap_offset -spacing $m8_strap_spacing -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset $m9_strap_offset -spacing $m9_strap_spacing -starts_with POWER

# VIAS
# Cut pitches on V6 to V8 follow the spacing rules of the kit's deck, which
# pdngen's default arrays break above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The top's M6 straps cross the partitions' M5 supply pins.
define_pdn_grid -name partition -macro -cells $::env(TOP_PARTITION_CELL) \
  -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M6}

pdngen
