set input_odb $::env(R12_DIR)/4_repair.odb
source $::env(R12_FLOW)/load.tcl

# FILL
# The release's fillers are still in place, so only the gaps of the patch
# get new ones.
filler_placement -prefix FILLER_ECO12_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(R12_DIR)/6_final.odb
write_def $::env(R12_DIR)/6_final.def
write_verilog $::env(R12_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(R12_DIR)/6_final_pg.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
write_spef $::env(R12_DIR)/6_final.spef

set stage 6_final
source $::env(ENGINE_FLOW)/report.tcl

# CORNERS
set out [open $reports/6_final.corners w]
foreach corner $::env(CORNERS) {
  puts $out "$corner setup_worst_ns [format %.3f [expr {[worst_slack -max -corner $corner] / 1000.0}]]\
    hold_worst_ns [format %.3f [expr {[worst_slack -min -corner $corner] / 1000.0}]]"
}
close $out
puts [exec cat $reports/6_final.corners]
