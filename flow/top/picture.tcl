read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# The grid and the partitions' blockages would cover the cells, so only the
# layers named in PICTURE_LAYERS show.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $::env(PICTURE_LAYERS)} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}

# Cells are too small to show on the whole die, so the second picture is of
# the west strip and the west end of the spine.
set area {}
if {$::env(PICTURE_ZOOM)} {
  source $::env(TOP_FLOORPLAN_TCL)
  lassign $spine_box lx ly ux uy
  set area [list -area [list 0 [expr {$ly - 35}] 200 [expr {$uy + 35}]]]
}
save_image -width 1600 {*}$area {*}$hidden $::env(PICTURE)
