# PARTITION AT ITS CENTRE LINE
# Sign-off draws each partition's current from its supply pins at the
# partition's centre line, and the M5 pins carry it there from the top's M6
# straps. A run-time copy of the abstract keeps 0.2 um of each supply pin at
# that line, and the full pins go back in below as plain M5.
set partition_lef $::env(RESULTS_DIR)/ir_partition.lef
set source [open $::env(TOP_PARTITION_LEF)]
set copy [open $partition_lef w]
set supply ""
set straps [dict create VDD {} VSS {}]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} {
    set supply $net
  } elseif {$supply ne "" && [regexp "^\\s*END $supply\\s*$" $line]} {
    set supply ""
  } elseif {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
    dict lappend straps $supply [list $x0 $y0 $x1 $y1]
    set centre [expr {($y0 + $y1) / 2.0}]
    set line [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 [expr {$centre - 0.1}] $x1 [expr {$centre + 0.1}]]
  }
  puts $copy $line
}
close $source
close $copy

set input_def 3_place
source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set m5 [$tech findLayer M5]
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_PARTITION_CELL)} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      utl::error FLW 21 "[$inst getName] is placed $orient"
    }
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      if {$orient eq "MX"} {
        set low [expr {[$box yMax] - round($y1 * $dbu)}]
        set high [expr {[$box yMax] - round($y0 * $dbu)}]
      } else {
        set low [expr {[$box yMin] + round($y0 * $dbu)}]
        set high [expr {[$box yMin] + round($y1 * $dbu)}]
      }
      odb::dbSBox_create $wire $m5 [expr {[$box xMin] + round($x0 * $dbu)}] $low \
        [expr {[$box xMin] + round($x1 * $dbu)}] $high STRIPE
    }
  }
}

# RESISTANCES
# The technology LEF gives none. These are the kit's sheet resistances in
# ohm per square, from the extraction rules' values at minimum width, with M9
# at sign-off's 0.4, and the vias' in ohm per cut.
set sheet {M1 0.563 M2 0.535 M3 0.563 M4 0.433 M5 0.456 M6 0.380 M7 0.400 M8 0.338 M9 0.4
           V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# PARTITION POWER
# The partitions' timing views carry no power, so each copy draws the figure
# of the partition's own sign-off.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION_CELL)} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_PARTITION_POWER_MW) * 1e-3}]
  }
}

# DROP AT THE BUMPS
set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/bumps_$net.csv \
    -voltage_file $reports/3_ir_$net.csv
}
