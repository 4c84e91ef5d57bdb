read_db $::env(VIEWS_DB)
set prefix $::env(VIEWS_PREFIX)

# NETLISTS
write_verilog $prefix.v
write_verilog -include_pwr_gnd ${prefix}_pg.v

# ABSTRACT
# The bands reserved for the modem's fabric are routing blockages in the
# database, and the abstract would turn them into obstructions over the very
# tracks that they keep free. They are removed in this session only, so the
# bands stay open in the LEF.
if {[info exists ::env(VIEWS_LEF)]} {
  set block [ord::get_db_block]
  set opened 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $::env(VIEWS_OPEN_LAYERS)} {
      odb::dbObstruction_destroy $obstruction
      incr opened
    }
  }
  puts "views: $opened routing blockages on $::env(VIEWS_OPEN_LAYERS) left out of the abstract"
  write_abstract_lef $::env(VIEWS_LEF)
}
