# The patched partition's netlist before routing. Routing and the repair
# round change no logic here, so the continuous-integration run proves the
# registers of this netlist in place of the final one.
set input_odb $::env(R12_DIR)/2_patch.odb
source $::env(R12_FLOW)/load.tcl
write_verilog $::env(R12_DIR)/2_patch.v
