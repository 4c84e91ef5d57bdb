set input_db 5_2_scan
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top load.tcl]
source [file join [file dirname [info script]] .. engine_1_2 fillers.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc scan_port_slack {kind corner} {
  set worst {}
  foreach {side pins} [list -from [get_ports scan_in*] -to [get_ports scan_out*]] {
    set path [lindex [find_timing_paths $side $pins -path_delay $kind -corner $corner] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Fillers come out ahead of repair, so that new cells find free sites near
# their nets, and go back after placement wherever no new cell stands.
set fillers [take_out_fillers]

# PORT BUFFERS
# Every port meets a buffer before it meets logic. A new scan input that
# feeds a partition pin or a flop directly gets one, placed at the cell it
# feeds: no row lies at the north and south edges, whose inputs run on M7
# straight to their partition pins.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set unbuffered 0
  foreach iterm $loads {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> number
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${number}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${number}_buffered]
  set box [[lindex $loads 0] getBBox]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}
puts "port buffers: [llength $port_buffers]"

# NEW SCAN NETS
# The scan stage left every changed net without wires, so they are found by
# query. Every other net and every cell is held while repair runs, so repair
# can only buffer the new scan paths. The partitions stay free, because
# repair leaves the nets of a held driver unbuffered, and a partition has no
# other size to be swapped to.
set scan_nets {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend scan_nets $net
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [[$inst getMaster] getName] ne $::env(TOP_PARTITION_CELL)} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach buffer $port_buffers {
  dict unset start_cells [$buffer getName]
}
puts "nets without wires: [llength $scan_nets]"


# SLEW AND CAPACITANCE ON THE NEW NETS
# The partitions' scan outputs are weak, and several new nets run far along
# an edge to their pin. The nets of inputs on the north and south edges are
# held here: repair puts a buffer at such a port, where no row stands, and
# the one of scan_in[34] was legalized 130 um away in the west strip. Their
# M7 wires run straight to the spine, and the design rule report below
# covers them.
set edge_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net isDoNotTouch]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      $net setDoNotTouch 1
      lappend edge_inputs $net
    }
  }
}
estimate_parasitics -placement
repair_design
foreach net $edge_inputs {
  $net setDoNotTouch 0
}

# SHIFT HOLD AT FF
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
  [scan_port_slack max slow] [scan_port_slack min fast]]
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports/5_3_hold_before.rpt
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
set after [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
  [scan_port_slack max slow] [scan_port_slack min fast]]
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports/5_3_hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_design_rules.rpt
foreach object $held {
  $object setDoNotTouch 0
}

# PLACEMENT OF NEW CELLS
# Every other cell is locked, so only the cells added here and the chain end
# buffers of the scan stage are legalized. The fillers put back take the
# source of the release's fill again.
set report [open $reports/5_2_scan.txt]
foreach line [split [read $report] \n] {
  if {[lindex $line 0] eq "added"} {
    dict unset start_cells [lindex $line 1]
  }
}
close $report
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
put_back_fillers $fillers $new_cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    $inst setSourceType DIST
  }
}
check_placement -verbose

# WIRES
# Nets of the new cells lose any wires left, so the routing stage finds them.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

# REPORT
set out [open $reports/5_3_hold.txt w]
foreach {label index} {"setup slow" 0 "hold fast" 1 "scan ports setup slow" 2 "scan ports hold fast" 3} {
  puts $out [format "shift %s before %.1f ps after %.1f ps" $label [lindex $before $index] [lindex $after $index]]
}
puts $out "new cells [llength $new_cells]"
foreach inst $new_cells {
  puts $out [format "new %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
puts $out "nets of new cells [dict size $touched]"
close $out
puts [exec cat $reports/5_3_hold.txt]

write_db $::env(RESULTS_DIR)/5_3_hold.odb
