read_db $::env(RESULTS_DIR)/5_1_start.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set touched {}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Scan inputs reached from a net through buffers: a list of {buffers sink},
# where the sink is a flop's SI or an output port.
proc scan_sinks {net {path {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list $path $iterm]
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_sinks $out [concat $path [list $inst]]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $path $bterm]
    }
  }
  return $found
}

# Flops of the chain that starts at a port, with the buffers ahead of each
# flop and ahead of the output port.
proc trace_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set flops {}
  set links {}
  while 1 {
    set found [scan_sinks $net]
    if {[llength $found] != 1} {
      utl::error FLW 40 "the chain from $port splits or stops after [llength $flops] flops"
    }
    lassign [lindex $found 0] path sink
    lappend links $path
    if {[string match *dbBTerm* $sink]} {
      return [list $flops $links [$sink getName]]
    }
    set flop [$sink getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 41 "[$flop getName] drives no chain"
    }
  }
}

# Buffers from a partition's scan output to the next partition's scan input.
proc link_buffers {net} {
  set path {}
  while 1 {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      utl::error FLW 42 "net [$net getName] of a partition chain has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      return [list $path [lindex $loads 0]]
    }
    lappend path $inst
    set net [[$inst findITerm Y] getNet]
  }
}

proc new_port {name direction net} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  touch $net
  return $bterm
}

# TODAY'S CHAINS
lassign [trace_chain "scan_in\[4\]"] est_flops est_links est_end
lassign [trace_chain "scan_in\[5\]"] core_flops core_links core_end
if {$est_end ne "scan_out\[4\]" || $core_end ne "scan_out\[5\]"} {
  utl::error FLW 43 "chains 4 and 5 end on $est_end and $core_end"
}
puts "chain 4: [llength $est_flops] flops, chain 5: [llength $core_flops] flops"

set links {}
for {set partition 0} {$partition < 7} {incr partition} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set out [[$block findInst u_engine$partition] findITerm "scan_out\[$chain\]"]
    lassign [link_buffers [$out getNet]] buffers in
    set expected "u_engine[expr {$partition + 1}]"
    if {[[$in getInst] getName] ne $expected || [[$in getMTerm] getName] ne "scan_in\[$chain\]"} {
      utl::error FLW 44 "chain $chain of u_engine$partition leads to [[$in getInst] getName]/[[$in getMTerm] getName]"
    }
    dict set links $partition $chain [list $out $buffers $in]
  }
}

# CHAIN ENDS
set chain_ends {}
for {set partition 0} {$partition < 8} {incr partition} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set inst [$block findInst u_engine$partition]
    set number [expr {4 * $partition + $chain}]
    dict set chain_ends "scan_in\[$number\]" [center [$inst findITerm "scan_in\[$chain\]"]]
    dict set chain_ends "scan_out\[$number\]" [center [$inst findITerm "scan_out\[$chain\]"]]
  }
}

# TOP CHAINS
# Chain 32 is today's est_clk chain as it stands. Today's core_clk chain is
# cut into three consecutive parts, and a cut moves back by a flop where a
# part would end on a synchronizer stage.
set total [llength $core_flops]
set cuts {}
foreach share {1 2} {
  set cut [expr {($total * $share) / 3 - 1}]
  while {[string match $::env(SCAN_SYNC_PATTERN) [[lindex $core_flops $cut] getName]]} {
    incr cut -1
  }
  lappend cuts $cut
}
set starts [list 0 [expr {[lindex $cuts 0] + 1}] [expr {[lindex $cuts 1] + 1}]]
set ends [list {*}$cuts [expr {$total - 1}]]

dict set chain_ends "scan_in\[32\]" [center [lindex $est_flops 0]]
dict set chain_ends "scan_out\[32\]" [center [lindex $est_flops end]]
set chain_lengths [list 32 [llength $est_flops]]
foreach number {33 34 35} start $starts end $ends {
  dict set chain_ends "scan_in\[$number\]" [center [lindex $core_flops $start]]
  dict set chain_ends "scan_out\[$number\]" [center [lindex $core_flops $end]]
  lappend chain_lengths $number [expr {$end - $start + 1}]
}
foreach {number length} $chain_lengths {
  if {$length > $::env(SCAN_MAX_FLOPS)} {
    utl::error FLW 45 "chain $number holds $length flops, over $::env(SCAN_MAX_FLOPS)"
  }
}

proc nearest_edge {point} {
  lassign $point x y
  set die $::die
  set best {}
  foreach {side gap} [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                           south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] {
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $side $gap]
    }
  }
  return [lindex $best 0]
}

# PORT PINS
# Every scan port goes on the edge nearest its chain end. West and east pins
# take the M4 tracks of the other edge pins and keep their pitch from them.
# North and south pins cross the partitions on M7, on a track outside the
# reserved bands and clear of the power straps. The router keeps wide-metal
# spacing from a band's blockage, so the track next to a band is not taken.
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set edge_layer [$tech findLayer $::env(SCAN_EDGE_LAYER)]
set cross_layer [$tech findLayer $::env(SCAN_CROSS_LAYER)]
set edge_tracks [[$block findTrackGrid $edge_layer] getGridY]
set cross_tracks [[$block findTrackGrid $cross_layer] getGridX]
set pin_length [expr {round($::env(SCAN_PIN_LENGTH) * $dbu)}]
set pin_pitch [expr {round($::env(SCAN_PIN_PITCH) * $dbu)}]
set cross_pitch [expr {round($::env(SCAN_CROSS_PIN_PITCH) * $dbu)}]
set corner [expr {round($::env(SCAN_PIN_CORNER) * $dbu)}]

# Pins already on each edge
set taken {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [$box xCenter]
      set y [$box yCenter]
      if {[$box xMin] == [$die xMin]} {
        dict lappend taken west $y
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend taken east $y
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend taken south $x
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend taken north $x
      }
    }
  }
}

# M7 blockages and straps
set half_width [expr {[$cross_layer getWidth] / 2}]
set cross_keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $cross_layer} {
    set spacing [$cross_layer getSpacing [$box getDX] [$box getDY]]
    lappend cross_keepouts [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
}
set band_count [llength $cross_keepouts]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $cross_layer} {
        set spacing [$cross_layer getSpacing [$box getDX] [$box getDY]]
        lappend cross_keepouts [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
      }
    }
  }
}
puts "$::env(SCAN_CROSS_LAYER): $band_count blockages, [expr {[llength $cross_keepouts] - $band_count}] strap keep-outs"

proc free_place {side target} {
  global taken die corner pin_pitch cross_pitch edge_tracks cross_tracks cross_keepouts half_width
  if {$side in {west east}} {
    set tracks $edge_tracks
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
    set gap $pin_pitch
  } else {
    set tracks $cross_tracks
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
    set gap $cross_pitch
  }
  set best {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    if {$best ne "" && abs($track - $target) >= abs($best - $target)} {
      continue
    }
    set free 1
    foreach other [dict get $taken $side] {
      if {abs($other - $track) < $gap} {
        set free 0
        break
      }
    }
    if {$free && $side in {south north}} {
      foreach keepout $cross_keepouts {
        if {$track + $half_width > [lindex $keepout 0] && $track - $half_width < [lindex $keepout 1]} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 46 "no free pin place on the $side edge near $target"
  }
  dict lappend taken $side $best
  return $best
}

set pin_places {}
set pin_rows {}
for {set number 0} {$number < 36} {incr number} {
  foreach direction {scan_in scan_out} {
    set name "$direction\[$number\]"
    set end [dict get $chain_ends $name]
    set side [nearest_edge $end]
    if {$side in {west east}} {
      set y [free_place $side [lindex $end 1]]
      set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
      set layer $edge_layer
    } else {
      set x [free_place $side [lindex $end 0]]
      set y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
      set layer $cross_layer
    }
    dict set pin_places $name [list $x $y]
    lappend pin_rows [list $name $side $layer $x $y {*}$end]
  }
}

# PORTS THAT KEEP THEIR PATHS
# The top's chains and the last partition's outputs keep their port buffers
# and move to their new port numbers. Each net takes its new port's name.
foreach {old new} {
  "scan_in[4]" "scan_in[32]"  "scan_out[4]" "scan_out[32]"
  "scan_in[5]" "scan_in[33]"  "scan_out[5]" "scan_out[35]"
  "scan_out[0]" "scan_out[28]" "scan_out[1]" "scan_out[29]"
  "scan_out[2]" "scan_out[30]" "scan_out[3]" "scan_out[31]"
} {
  set bterm [$block findBTerm $old]
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  $bterm disconnect
  $net rename $new
  new_port $new $direction $net
}

# PARTITION CHAINS
# The scan nets between neighbouring partitions are cut. A buffer of the cut
# path stays on the side whose new wire it keeps shortest, and it is removed
# where it would add more than SCAN_BUFFER_KEEP_UM of new wire to either side,
# as happens to the repeaters that carried the chains along the spine.
set keep_limit [expr {$::env(SCAN_BUFFER_KEEP_UM) * $dbu}]
set removed {}

dict for {partition chains} $links {
  dict for {chain link} $chains {
    lassign $link out buffers in
    set out_number [expr {4 * $partition + $chain}]
    set in_number [expr {$out_number + 4}]
    set out_port [dict get $pin_places "scan_out\[$out_number\]"]
    set in_port [dict get $pin_places "scan_in\[$in_number\]"]
    set points [concat [list [center $out]] [lmap buffer $buffers {center $buffer}] [list [center $in]]]
    set count [llength $buffers]

    # Buffers 1..last_out drive the output port, first_in+1..count drive the
    # partition input, and those between are removed.
    set best {}
    for {set last_out 0} {$last_out <= $count} {incr last_out} {
      for {set first_in $last_out} {$first_in <= $count} {incr first_in} {
        set cost [expr {[distance [lindex $points $last_out] $out_port] \
          + [distance $in_port [lindex $points [expr {$first_in + 1}]]] \
          + ($first_in - $last_out) * $keep_limit}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $last_out $first_in]
        }
      }
    }
    lassign $best cost last_out first_in

    # Output side
    if {$last_out == 0} {
      set out_net [$out getNet]
    } else {
      set out_net [[[lindex $buffers [expr {$last_out - 1}]] findITerm Y] getNet]
    }
    if {$first_in < $count} {
      set next [[lindex $buffers $first_in] findITerm A]
    } else {
      set next $in
    }
    $next disconnect
    set dropped_nets {}
    foreach buffer [lrange $buffers $last_out [expr {$first_in - 1}]] {
      lappend removed [list [$buffer getName] [[$buffer getMaster] getName] [center $buffer] \
        "chain $out_number to $in_number"]
      dict set dropped_nets [[[$buffer findITerm Y] getNet] getName] [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
    }
    dict for {name net} $dropped_nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    touch $out_net
    $out_net rename "scan_out\[$out_number\]"
    set bterm [$block findBTerm "scan_out\[$out_number\]"]
    if {$bterm eq "NULL"} {
      new_port "scan_out\[$out_number\]" OUTPUT $out_net
    } else {
      $bterm connect $out_net
    }

    # Input side
    set port_net [odb::dbNet_create $block "scan_in\[$in_number\]"]
    $next connect $port_net
    set bterm [$block findBTerm "scan_in\[$in_number\]"]
    if {$bterm eq "NULL"} {
      new_port "scan_in\[$in_number\]" INPUT $port_net
    } else {
      $bterm connect $port_net
      touch $port_net
    }
    puts [format "chains %d/%d: %d buffers to the output, %d to the input, %d removed" \
      $out_number $in_number $last_out [expr {$count - $first_in}] [expr {$first_in - $last_out}]]
  }
}

set added {}
foreach out_number {33 34} cut $cuts {
  set in_number [expr {$out_number + 1}]
  set last [lindex $core_flops $cut]
  set first [lindex $core_flops [expr {$cut + 1}]]
  set path [lindex $core_links [expr {$cut + 1}]]
  set si [$first findITerm SI]
  set net [$si getNet]
  $si disconnect
  touch $net

  # A buffer of the cut path that drives nothing else stays as the chain end
  # buffer. Otherwise a new one is placed at the last flop.
  if {[llength $path] > 0 && [llength [$net getITerms]] == 1} {
    $net rename "scan_out\[$out_number\]"
    new_port "scan_out\[$out_number\]" OUTPUT $net
  } else {
    set end_buffer [odb::dbInst_create $block $buffer_master scan_out_${out_number}_buffer]
    [$end_buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out\[$out_number\]"]
    [$end_buffer findITerm Y] connect $port_net
    $end_buffer setLocation {*}[$last getLocation]
    $end_buffer setPlacementStatus PLACED
    new_port "scan_out\[$out_number\]" OUTPUT $port_net
    lappend added [list [$end_buffer getName] $::env(SCAN_BUFFER) "end of chain $out_number"]
  }
  set port_net [odb::dbNet_create $block "scan_in\[$in_number\]"]
  $si connect $port_net
  new_port "scan_in\[$in_number\]" INPUT $port_net
  puts "chain $out_number ends on [$last getName], chain $in_number starts on [$first getName]"
}
foreach {number length} $chain_lengths {
  puts "chain $number: $length flops"
}

# PIN SHAPES
foreach row $pin_rows {
  lassign $row name side layer x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 47 "port $name was not made"
  }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {[$layer getWidth] / 2}]
  switch $side {
    west {odb::dbBox_create $bpin $layer $x [expr {$y - $half}] [expr {$x + $pin_length}] [expr {$y + $half}]}
    east {odb::dbBox_create $bpin $layer [expr {$x - $pin_length}] [expr {$y - $half}] $x [expr {$y + $half}]}
    south {odb::dbBox_create $bpin $layer [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $pin_length}]}
    north {odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $pin_length}] [expr {$x + $half}] $y}
  }
  $bpin setPlacementStatus PLACED
  touch [$bterm getNet]
}

# WIRES
# Every changed net loses its wires, so that the routing stage finds it by
# query and routes it again.
set rerouted 0
dict for {name net} $touched {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/5_2_scan.txt w]
foreach {number length} $chain_lengths {
  puts $report "chain $number flops $length"
}
puts $report "nets touched [dict size $touched]"
puts $report "wires removed $rerouted"
foreach row $removed {
  puts $report "removed [join $row { }]"
}
foreach row $added {
  puts $report "added [join $row { }]"
}
foreach row $pin_rows {
  lassign $row name side layer x y end_x end_y
  puts $report [format "pin %-13s %-5s %s %9.3f %9.3f  chain end %9.3f %9.3f" $name $side [$layer getName] \
    {*}[lmap value [list $x $y $end_x $end_y] {expr {$value / double($dbu)}}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_2_scan.txt]

write_db $::env(RESULTS_DIR)/5_2_scan.odb
