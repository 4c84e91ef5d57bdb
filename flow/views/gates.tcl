# An ICGx1 with SE at 1 passes no rising edge in OpenSTA. The condition on its
# falling-only CLK to GCLK arc is then true, which disables the unconditioned
# arc, so the registers behind the gate are neither timed nor counted in the
# mean clock arrival. In scan shift the SE pins of the gates are set to X
# instead, while scan_en stays at 1 on every other pin. Sign-off mends the
# cell's Liberty to the same effect.
set open_gates_line {set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]}

# Returns the names of the pins that were set.
proc open_clock_gates {} {
  global open_gates_line
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {![llength $gates]} {
    return {}
  }
  eval $open_gates_line
  return [lmap pin [get_pins -of_objects $gates -filter "lib_pin_name == SE"] { get_full_name $pin }]
}

# write_sdc names each pin, which a flat session would not apply to the gates
# inside the partitions. The view gets the query itself in their place.
proc write_open_gates {path pins} {
  global open_gates_line
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^set_logic_dc \[get_pins \{(.*)\}\]$} $line -> name] && $name in $pins} {
      if {!$replaced} {
        lappend kept $open_gates_line
      }
      incr replaced
      continue
    }
    lappend kept $line
  }
  if {$replaced != [llength $pins]} {
    error "gates: $path holds $replaced of the [llength $pins] set_logic_dc lines of the clock gates"
  }
  set out [open $path w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
