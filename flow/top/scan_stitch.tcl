set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set band_width [expr {round($::env(SCAN_BAND_WIDTH) * $dbu)}]

# CHAINS BY CLOCK
# Chain 4 holds the top's est_clk flops and chain 5 its core_clk flops, so no
# chain crosses between the clocks. The partitions' chains 0 to 3 are wired
# in the RTL.
set chain_clocks [list 4 est_clk 5 core_clk]
set taken {}
foreach {chain clock} $chain_clocks {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $taken [$inst getName]]} {
      utl::error FLW 11 "[$inst getName] is clocked by two clocks"
    }
    dict set taken [$inst getName] $chain
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # West to east in vertical bands, up one band and down the next
    set band [expr {$x / $band_width}]
    lappend flops [list $inst $band [expr {$band % 2 == 0 ? $y : -$y}]]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 12 "no scan flops on $clock for chain $chain"
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set insts [lmap flop $flops {lindex $flop 0}]

  # A chain that ended on a synchronizer's first stage would carry a
  # metastable value straight to its scan output.
  set last [expr {[llength $insts] - 1}]
  while {$last >= 0 && [string match $::env(SCAN_SYNC_PATTERN) [[lindex $insts $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 13 "chain $chain holds only synchronizer stages"
  }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

  # STITCH
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      $qn connect $previous
    }
  }

  # The RTL ties the scan output low. The port moves to a net of its own,
  # driven by a buffer at the chain end, and the tie cell goes once unused.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  set port_net [odb::dbNet_create $block scan_out_${chain}_chain]
  $port connect $port_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set ties {}
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tie_net
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set end_buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_buffer]
  [$end_buffer findITerm A] connect $previous
  [$end_buffer findITerm Y] connect $port_net
  $end_buffer setLocation {*}[[lindex $insts end] getLocation]
  $end_buffer setPlacementStatus PLACED
  puts "scan chain $chain ($clock): [llength $insts] flops, ends on [[lindex $insts end] getName]"
}

# FLOPS LEFT OUT
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $taken [$inst getName]]} {
    puts "not on a chain: [$inst getName]"
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 14 "$missing scan flops are on neither clock"
}
global_connect
