set input_db 2_2_scan
source $::env(ENGINE_FLOW)/load.tcl

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_PLACE_HALO) \
  -halo_width_y $::env(MACRO_PLACE_HALO)

write_db $::env(ENGINE_DIR)/2_3_taps.odb
