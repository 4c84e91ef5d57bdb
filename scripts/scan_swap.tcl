set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rising-edge flops take SDFH, falling-edge ones SDFL, at the same drive and
# threshold. Both scan cells have QN only, like the plain ones that they replace.
set twins {DFFHQN SDFH DFFLQN SDFL}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN)(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> plain suffix]} {
    if {[regexp {^(DFF|ASYNC)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $twins $plain]$suffix]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  # The new cell takes over the name, place and nets of the old one, so
  # that the registers still pair with the RTL by name.
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop without a scan twin would leave a hole in the chains.
if {[llength $refused] > 0} {
  foreach item $refused {
    puts "no scan twin: $item"
  }
  utl::error FLW 1 "[llength $refused] flops have no scan twin"
}
puts "scan flops swapped in: $swapped"
