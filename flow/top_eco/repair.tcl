set input_db 5_1_start
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top load.tcl]

write_db $::env(RESULTS_DIR)/5_2_repair.odb
