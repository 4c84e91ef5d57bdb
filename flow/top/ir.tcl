set input_db 3_place
source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without one. These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# PARTITION POWER
# The partitions' timing views carry no power, so each copy draws an
# estimate of its own.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION_CELL)} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_PARTITION_POWER_MW) * 1e-3}]
  }
}

# DROP AT THE BUMPS
set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/bumps_$net.csv \
    -voltage_file $reports/3_ir_$net.csv
}
