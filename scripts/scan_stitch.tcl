set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 2 "only $count scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# ORDER
# Each chain takes a vertical strip of equal count. It runs south through the
# west half of its strip and back north through the east half, in bands that
# alternate direction, so that both of its ends lie under the north pins.
proc band_order {flops band_height direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $direction $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set chain_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [band_order [lrange $strip 0 [expr {$half - 1}]] $band_height -decreasing] \
    [band_order [lrange $strip $half end] $band_height -increasing]]
  set insts [lmap flop $order {lindex $flop 0}]

  # A chain that ended on a synchronizer's first stage would carry a
  # metastable value straight to its scan output.
  set last [expr {[llength $insts] - 1}]
  while {$last >= 0 && [string match $::env(SCAN_SYNC_PATTERN) [[lindex $insts $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 3 "chain $chain holds only synchronizer stages"
  }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
  lappend chain_order $insts
}

# STITCH
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set insts [lindex $chain_order $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  # The RTL ties each scan output low. The port moves to a net of its own,
  # driven by a buffer at the chain end, and a tie left without loads goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set port_net [odb::dbNet_create $block scan_out_${chain}_chain]
  $port connect $port_net
  set drivers [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""]
  if {[llength $drivers] == [llength [$old_net getITerms]] && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
    foreach tie $drivers {
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set end_buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_buffer]
  [$end_buffer findITerm A] connect $previous
  [$end_buffer findITerm Y] connect $port_net
  $end_buffer setLocation {*}[[lindex $insts end] getLocation]
  $end_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $insts] flops, ends on [[lindex $insts end] getName]"
}

# SCAN ENABLE TREE
# The flops are taken in chain order, which keeps each group local, and every
# level gets a buffer for each group of the fanout until the port can drive
# what is left.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach insts $chain_order {
  foreach inst $insts {
    lappend loads [$inst findITerm SE]
  }
}
set level 0
while {[llength $loads] > $fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name scan_en_l${level}_[llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
puts "scan enable tree: $level levels, [llength $loads] buffers at the port"

global_connect
