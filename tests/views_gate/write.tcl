source $::env(VIEWS_FLOW)/gates.tcl

read_liberty $::env(VIEWS_GATE_LIB)
read_verilog $::env(VIEWS_GATE_CASE)/gate.v
link_design views_gate

# As flow/views/sdc.tcl writes a view of a mode that holds scan_en at 1.
set gate_pins [open_clock_gates]
read_sdc $::env(VIEWS_GATE_CASE)/gate.shift.sdc
write_sdc $::env(VIEWS_GATE_SDC)
write_open_gates $::env(VIEWS_GATE_SDC) $gate_pins
