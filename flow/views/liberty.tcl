set corner $::env(VIEWS_CORNER)

# TIMING VIEW CONSTRAINTS
# The view is written without the ports' driving cells, because the model
# would count the clock driver into every arc.
set in [open $::env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set out [open $::env(VIEWS_VIEW_SDC) w]
puts $out [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}] "\n"]
close $out

# LIBRARIES
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# DESIGN
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# LIBERTY VIEW
set ::clock_tree_built 1
read_sdc $::env(VIEWS_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name sqrd_top_$corner $::env(VIEWS_LIB)
