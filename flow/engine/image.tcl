read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The rails would cover the cells, so of the grid only the M5 straps show.
set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$hidden $::env(IMAGE_OUT)
