set input_odb $::env(R12_START_ODB)
source $::env(R12_FLOW)/load.tcl
source $::env(R12_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(R12_DIR)/reports

# LEAF SLACK
# The release's own parasitics give the setup slack at each leaf of the
# patch, read before any edit changes the timing graph.
read_spef $::env(R12_START_SPEF)
set leaf_slack {}
foreach cell $eco_cells {
  foreach {pin_name reference} [lindex $cell 3] {
    if {[lindex $reference 0] ne "pin"} {
      continue
    }
    lassign $reference kind inst_name leaf_pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 21 "patch leaf $inst_name is not in the database"
    }
    dict set leaf_slack $inst_name/$leaf_pin [get_property [get_pins "[$inst getName]/$leaf_pin"] slack_max]
  }
}

# START STATE
# Every cell of the routed release keeps its place. Fillers come out so that
# the new cells find room, and those that no new cell covers go back in place.
source $::env(R12_FLOW)/fillers.tcl
set fillers [take_out_fillers]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched {}
set added {}
set new_insts {}
set isolation_leaves {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# ISOLATION
# A leaf with little setup slack drives the patch through a buffer of its
# own beside it, so that the release's paths from it keep their timing.
set isolation_slack $::env(R12_ISOLATION_SLACK)
set isolation_buffer [$db findMaster $::env(R12_ISOLATION_BUFFER)]
set isolated {}

# NET REFERENCES
# The patch names a net by the leaf that drives it: a pin of a cell of the
# release, a port, or a net of its own.
proc patch_net {reference} {
  set block [ord::get_db_block]
  switch -- [lindex $reference 0] {
    pin {
      lassign $reference kind inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 21 "patch leaf $inst_name is not in the database"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${inst_name}_$pin_name]
        $iterm connect $net
      }
      set key "$inst_name/$pin_name"
      if {[dict exists $::isolated $key]} {
        return [dict get $::isolated $key]
      }
      set slack [dict get $::leaf_slack $key]
      if {$slack < $::isolation_slack} {
        set name eco12_isolation_[dict size $::isolated]
        set buffer [odb::dbInst_create $block $::isolation_buffer $name]
        set isolated_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $isolated_net
        lappend ::new_insts $buffer
        lappend ::added "$name [$::isolation_buffer getName]"
        dict set ::isolated $key $isolated_net
        dict set ::isolation_leaves $name $inst
        touch $net
        puts "isolation: $key ([format %.1f $slack] ps) through $name"
        return $isolated_net
      }
      return $net
    }
    port {
      return [[$block findBTerm [lindex $reference 1]] getNet]
    }
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
  }
  utl::error FLW 22 "unknown patch reference $reference"
}

# OLD CONES
# The changed registers let go of their D nets, and every gate that then
# drives nothing is removed, back to the registers, ports and macros.
set sweep {}
foreach target $eco_targets {
  lassign $target inst_name pin_name reference
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lappend sweep [$iterm getNet]
  $iterm disconnect
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $sweep] > 0} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[has_loads $net]} {
    touch $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    lappend sweep {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  } else {
    touch $net
  }
}

# NEW CELLS
# A new register takes the scan twin of its cell, as the release's flops did.
foreach cell $eco_cells {
  lassign $cell kind name master_name pins
  if {$kind eq "register"} {
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
      utl::error FLW 23 "new register $name has no scan twin for $master_name"
    }
    set master_name SDF$edge$suffix
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 24 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  lappend added "$name $master_name"
  foreach {pin_name reference} $pins {
    if {[lindex $reference 0] eq "clock"} {
      continue
    }
    set net [patch_net $reference]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
}

foreach target $eco_targets {
  lassign $target inst_name pin_name reference
  set net [patch_net $reference]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  touch $net
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, new ones
# included, and the legalizer then moves only the new cells.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap inst $new_insts {$inst getName}]
set anchors {}
foreach inst $new_insts {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[lsearch -exact $new_names [[$other getInst] getName]] < 0} {
        lappend near [center [$other getInst]]
      }
    }
  }
  dict set anchors [$inst getName] $near
}

set places {}
foreach inst $new_insts {
  if {[dict exists $isolation_leaves [$inst getName]]} {
    dict set places [$inst getName] [center [dict get $isolation_leaves [$inst getName]]]
    continue
  }
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] == 0} {
    set points [list [center [$block findInst [lindex [lindex $eco_targets 0] 0]]]]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $isolation_leaves [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach point [dict get $anchors [$inst getName]] {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
      incr count
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $places $name]} {
          lassign [dict get $places $name] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

put_back_fillers $fillers $new_insts
check_placement -verbose

# CLOCK
# A new flop joins the leaf net of the nearest flop that the same clock
# reaches through buffers alone, so that no tree is built again.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [lsearch -exact $new_names [$inst getName]] < 0} {
    lappend flops $inst
  }
}
foreach cell $eco_cells {
  lassign $cell kind name master_name pins
  if {$kind ne "register"} {
    continue
  }
  set inst [$block findInst $name]
  set port [lindex [dict get $pins CLK] 1]
  lassign [center $inst] x y
  set best ""
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    lassign [center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[clock_source $clock_net] eq $port} {
        set best $flop
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 25 "no clock leaf of $port near $name"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts "clock: $name on [$leaf getName] of [$best getName]"

  # SCAN
  # The new flop goes into the chain just ahead of the nearest scan flop, and
  # takes that flop's scan enable.
  set best ""
  foreach flop $flops {
    if {![regexp {^SDF[HL]x} [[$flop getMaster] getName]]} {
      continue
    }
    lassign [center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $chain_net
  set output [[$inst findITerm QN] getNet]
  $next_si connect $output
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  foreach net [list $chain_net $output [[$best findITerm SE] getNet]] {
    touch $net
  }
  puts "scan: $name ahead of [$best getName]"
}

# WIRES
# Every net whose pins changed loses its wires, and the router lays them
# again from the incremental guides.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/2_patch_congestion.rpt

# CHECKS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 26 "$moved cells of the release moved"
}

set out [open $reports/2_patch.txt w]
puts $out "cells added [llength $added]"
puts $out "cells removed [llength $removed]"
puts $out "nets touched [dict size $touched]"
foreach target $eco_targets {
  puts $out "target [lindex $target 0]"
}
foreach line $added {
  puts $out "added $line"
}
foreach line $removed {
  puts $out "removed $line"
}
foreach name [lsort [dict keys $touched]] {
  puts $out "touched $name"
}
close $out
puts [exec head -3 $reports/2_patch.txt]

write_db $::env(R12_DIR)/2_patch.odb
write_def $::env(R12_DIR)/2_patch.def
