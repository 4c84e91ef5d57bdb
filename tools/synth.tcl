set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register of the RTL keeps its name and polarity, also when it is
# constant or equal to another one, so that the netlist pairs with the RTL
# register by register in the sign-off checks and in the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate would be removed as a plain wire.
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

# NETLIST
write_netlist $out/$top.v
write_register_record $out/registers.tsv
