set input_odb $::env(R12_DIR)/3_route.odb
source $::env(R12_FLOW)/load.tcl

# The extraction stays in this session, because a database written after it
# would lose the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
  {*}$::env(ROUTER_EXTRACT_ARGS)
write_spef $::env(R12_DIR)/3_route.spef

set stage 3_route
source $::env(ENGINE_FLOW)/report.tcl
