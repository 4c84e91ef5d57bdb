set input_db 2_floorplan
source $::env(ENGINE_FLOW)/load.tcl

# The scan inputs are still open, so this first pass places for wire length
# alone and gives the chains their order.
global_placement -density $::env(PLACE_DENSITY)

write_db $::env(ENGINE_DIR)/3_1_global.odb
