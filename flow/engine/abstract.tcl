set input_db $::env(ABSTRACT_SOURCE)
if {[string index $input_db 0] >= 4} {
  set ::clock_tree_built 1
}

# TIMING VIEW CONSTRAINTS
# The view is written without the ports' driving cells, because the model
# would count the clock driver into every arc and the top would read hold
# from the block as better than it is.
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set in [open $::env(SDC_FILE)]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set sdc_file $::env(ENGINE_DIR)/abstract/sqrd_engine.view.sdc
  set out [open $sdc_file w]
  puts $out [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}] "\n"]
  close $out
}

source $::env(ENGINE_FLOW)/load.tcl

# LEF VIEW
if {![info exists ::env(ABSTRACT_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ENGINE_DIR)/abstract/sqrd_engine.lef
} else {

  # LIBERTY VIEW
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  switch -glob -- $input_db {
    5_route - 6_final {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
        {*}$::env(ROUTER_EXTRACT_ARGS)
    }
    5_1_grt {
      estimate_parasitics -global_routing
    }
    default {
      estimate_parasitics -placement
    }
  }
  set corner $::env(ABSTRACT_CORNER)
  write_timing_model -corner $corner -library_name sqrd_engine_$corner \
    $::env(ENGINE_DIR)/abstract/sqrd_engine_$corner.lib
}
