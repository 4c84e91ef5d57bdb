set input_db 3_1_global
source $::env(ENGINE_FLOW)/load.tcl

source $::env(SCRIPTS_DIR)/scan_stitch.tcl

write_db $::env(ENGINE_DIR)/3_2_stitch.odb
