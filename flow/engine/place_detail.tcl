set input_db 3_3_repair
source $::env(ENGINE_FLOW)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

set stage 3_place
source $::env(ENGINE_FLOW)/report.tcl

# CI stops here on an unconstrained end, a missing port delay, a loop or an
# unclocked register.
if {[string trim $checks] ne ""} {
  utl::error FLW 4 "constraint gaps, listed in $reports/$stage.checks.rpt"
}

write_db $::env(ENGINE_DIR)/3_place.odb
write_def $::env(ENGINE_DIR)/3_place.def
write_verilog $::env(ENGINE_DIR)/3_place.v
