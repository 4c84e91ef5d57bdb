set input_db 3_place
source $::env(ENGINE_FLOW)/load.tcl

# TREE
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(ROUTER_CTS_ARGS)
set_propagated_clock [all_clocks]

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival, which the SDC takes from
# the built tree once this flag is set.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Hold is repaired with scan_en left free, so the shift paths get their
# padding at the fast corner along with the functional ones. Paths into the
# store macros read up to 10 ps worse for hold once extracted than under the
# estimates, so their repair runs with a larger uncertainty at the macro clock.
set store_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
  -filter "name == clk"]
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $store_clocks
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
unset_clock_uncertainty -hold $store_clocks
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source $::env(ENGINE_FLOW)/report.tcl

write_db $::env(ENGINE_DIR)/4_cts.odb
