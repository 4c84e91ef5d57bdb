set input_db 2_1_floorplan
source $::env(ENGINE_FLOW)/load.tcl

source $::env(SCRIPTS_DIR)/scan_swap.tcl

write_db $::env(ENGINE_DIR)/2_2_scan.odb
