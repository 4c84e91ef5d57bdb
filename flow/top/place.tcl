set input_db 2_floorplan
source [file join [file dirname [info script]] load.tcl]

# GLOBAL PLACEMENT
# The spine holds the scatter and gather stages because it has the only rows
# in front of the partitions' pins. A placement region over it made the placer
# pack those stages at the ends of the die.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
write_db $::env(RESULTS_DIR)/3_1_global.odb

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY)
write_db $::env(RESULTS_DIR)/3_2_stitch.odb

# REPAIR
# Every port that switches gets a buffer of its own. Without one, the raw
# resets, the handshakes and scan_out of chains 0 to 3 met logic or the
# partition's pins straight from the edge.
buffer_ports

# scan_en reaches every scan flop of the top, and the fanout limit makes the
# repair build its buffer tree.
set_max_fanout $::env(SCAN_ENABLE_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_design_area > $reports/3_place_area.rpt
report_wns > $reports/3_place_summary.rpt
report_tns >> $reports/3_place_summary.rpt
report_worst_slack -max >> $reports/3_place_summary.rpt
report_worst_slack -min >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
puts [exec cat $reports/3_place_summary.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
