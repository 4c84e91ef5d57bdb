# LIBRARIES
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# With the tree marked as built, the port budgets resolve to a reference
# register's clock pin and the clocks are propagated, so the written file needs
# neither the helper nor this repository. They are resolved in OpenSTA, the
# timer that reads them. The router's timer clocks the registers behind a clock
# gate held open by scan_en, where OpenSTA passes no rising edge, and in shift
# mode it picked such a register, which left the scan ports unconstrained.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC_OUT)

# The driving cell is written with the slow library's name, which a session
# at the fast corner lacks, so the name is dropped and every session takes the
# buffer from its own library.
set in [open $::env(VIEWS_SDC_OUT)]
set lines [split [read $in] "\n"]
close $in
set lines [lmap line $lines { regsub {^(set_driving_cell) -library \S+} $line {\1} }]
set out [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $out [join $lines "\n"]
close $out
