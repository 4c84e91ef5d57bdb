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
# timer that reads them.
set ::clock_tree_built 1

# CLOCK GATES
# Opened before the mode's SDC, so that the registers behind the gates count
# for the mean arrival as they do in sign-off. Without this, OpenSTA left
# them out, and the budgets differed from sign-off's.
set gate_pins {}
if {$::env(VIEWS_OPEN_GATES)} {
  source [file join [file dirname [info script]] gates.tcl]
  set gate_pins [open_clock_gates]
  puts "views: SE of [llength $gate_pins] clock gates left at X"
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC_OUT)
if {[llength $gate_pins]} {
  write_open_gates $::env(VIEWS_SDC_OUT) $gate_pins
}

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
