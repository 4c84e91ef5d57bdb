set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set level   $::env(FLAT_LEVEL)
set reports $::env(FLAT_REPORTS)
set timer   $::env(FLAT_TIMER)
file mkdir $reports

if {$level ni {flat view}} {
  puts "flat: unknown level $level, expected flat or view"
  exit 1
}
if {$timer ni {sta router}} {
  puts "flat: unknown timer $timer, expected sta or router"
  exit 1
}

if {$corner eq "ss"} {
  set side setup
  set delay max
} elseif {$corner eq "ff"} {
  set side hold
  set delay min
} else {
  puts "flat: unknown corner $corner, expected ss or ff"
  exit 1
}

# INPUTS
set platform       $::env(FLAT_PLATFORM)
set lib_dir        $platform/lib/NLDM
set top_netlist    $::env(FLAT_TOP_NETLIST)
set top_spef       $::env(FLAT_TOP_SPEF)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef    $::env(FLAT_ENGINE_SPEF)
set engine_view    $::env(FLAT_ENGINE_VIEW)
set sdc            $::env(FLAT_SDC)
set instances      [lmap index {0 1 2 3 4 5 6 7} { string cat u_engine $index }]

set suffix [string toupper $corner]
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
               $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib
if {$level eq "view"} {
  lappend libs ${engine_view}_[dict get {ss slow ff fast} $corner].lib
}

# The router links through LEF, OpenSTA from Liberty alone.
set lefs {}
if {$timer eq "router"} {
  lappend lefs $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram_256x64.lef
  if {$level eq "view"} {
    lappend lefs $engine_view.lef
  }
}

if {$level eq "view"} {
  set designs [list $top_netlist $top_spef]
} else {
  set designs [list $top_netlist $top_spef $engine_netlist $engine_spef]
}

set missing {}
foreach path [concat $libs $lefs $designs [list $sdc]] {
  if {![file readable $path] || [file size $path] == 0} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    puts "flat: cannot read $path"
  }
  exit 1
}

# LIBRARIES
if {$timer eq "sta"} {
  suppress_msg 1212
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}

# NETLISTS
# Both levels are read as netlists, so each partition is linked as a module
# with its own cells rather than as the abstract that the top was built with.
# The hierarchy is kept for read_spef -path: OpenSTA keeps it, the router
# with -hier. The view session links the top alone, with each partition as
# its Liberty view, as sign-off times it.
if {$level eq "flat"} {
  read_verilog $engine_netlist
}
read_verilog $top_netlist
if {$timer eq "router" && $level eq "flat"} {
  link_design -hier sqrd_top
} else {
  link_design sqrd_top
}

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$level eq "flat"} {
    set linked [expr {[llength $cell] == 1 && [string match sqrd_engine* [get_property $cell ref_name]]
                      && [llength [get_cells -quiet $instance/*]] > 0}]
  } else {
    set linked [expr {[llength $cell] == 1 && [get_property $cell ref_name] eq "sqrd_engine"
                      && [llength [get_lib_cells -quiet -of_objects $cell]] == 1}]
  }
  if {!$linked} {
    puts "flat: $instance is not linked to the partition's [expr {$level eq {flat} ? {netlist} : {view}}]"
    exit 1
  }
}

# PARASITICS
read_spef $top_spef
if {$level eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $engine_spef
  }
}

with_output_to_variable annotation { report_parasitic_annotation }
set net_count [llength [get_nets -hierarchical *]]
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set coverage [expr {100.0 * ($net_count - $unannotated - $partial) / $net_count}]
puts [format "flat: %d nets, %d drivers unannotated, %d in part, coverage %.2f%%" \
  $net_count $unannotated $partial $coverage]
if {$coverage < 95.0} {
  report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt
  puts "flat: parasitic coverage under 95%, see $reports/unannotated.rpt"
  exit 1
}

# CONSTRAINTS
# The port budgets in the SDC follow the clock tree's mean arrival, which is
# only taken once the tree is marked as built.
set ::clock_tree_built 1
if {$level eq "flat"} {

  # The port budgets count from the register nearest the mean clock arrival.
  # Sign-off takes that mean over the top's registers, with the partitions as
  # macros, so the flat session leaves the partitions' registers out of it.
  set in [open $sdc]
  set text [read $in]
  close $in
  set hook {
    if {[info commands ::clock_arrival::all_sinks] eq "" && [info commands ::clock_arrival::sinks] ne ""} {
      rename ::clock_arrival::sinks ::clock_arrival::all_sinks
      proc ::clock_arrival::sinks {clock} {
        dict map {corner pins} [::clock_arrival::all_sinks $clock] {
          dict filter $pins script {pin time} { expr {![string match u_engine* [get_full_name $pin]]} }
        }
      }
    } elseif {[info commands ::clock_arrival::all_latencies] eq "" && [info commands ::clock_arrival::latencies] ne ""} {
      rename ::clock_arrival::latencies ::clock_arrival::all_latencies
      proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [::clock_arrival::all_latencies $skip] {
          dict filter $pins script {pin corners} { expr {![string match u_engine* [sta::get_full_name $pin]]} }
        }
      }
    } else {
      error "flat: no port budget procedure to restrict to the top's registers"
    }
  }
  set line "source /opt/signoff/sdc.tcl"
  set count [llength [lsearch -all -exact [split $text "\n"] $line]]
  set text [string map [list $line "$line\n$hook"] $text]
  if {$count != 1} {
    puts "flat: $sdc does not source the port budget procedures once"
    exit 1
  }
  set sdc $reports/${timer}_${level}_${mode}_${corner}_top_reference.sdc
  set out [open $sdc w]
  puts $out $text
  close $out
}
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at
# 1, so in shift its registers would go untimed. Their SE pins are left free,
# as in the views' shift SDC. The router times them unaided.
if {$timer eq "sta" && $mode eq "shift"} {
  source [file join [file dirname [info script]] .. flow views gates.tcl]
  puts "flat: [llength [open_clock_gates]] clock gate SE pins left free in shift"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's own constraints derate the store macros, which have a
# typical view only. The top's SDC does not, so the same derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SUMMARY
if {$timer eq "router"} {
  with_output_to_variable text { report_worst_slack -$delay -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst
  with_output_to_variable text { report_tns -$delay -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total
} else {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
}
foreach name {worst total} {
  if {![info exists $name]} {
    set $name none
  }
}
foreach {name value} [list "worst slack" $worst "total negative slack" $total] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "flat: no $name, got '$value'"
    exit 1
  }
}

# Library time is in ps. The summary line is in ns.
set worst_ns [expr {$worst / 1000.0}]
set total_ns [expr {$total / 1000.0}]

# OpenSTA's flat session is the reference of the view read-back. The
# router's sessions compare the views, which the router wrote, port by port
# with flat timing in the same timer.
if {$level eq "view"} {
  set label view
} elseif {$timer eq "router"} {
  set label router
} else {
  set label flat
}
if {$label eq "flat"} {
  set prefix $reports/${mode}_${corner}_$side
} else {
  set prefix $reports/${label}_${mode}_${corner}_$side
}
file delete -force $prefix.summary

# FAILING ENDPOINTS
report_checks -path_delay $delay -slack_max -0.0001 -group_path_count 1000000 \
  -endpoint_path_count 1 -format end > ${prefix}_failing.rpt

# Failing endpoints are counted by where they lie, because a port's check
# follows the reference register that the SDC picks from the whole hierarchy.
set failing_count 0
set classes {ports partitions top}
foreach class $classes {
  set class_count($class) 0
  set class_worst($class) 0.0
}
set failing [open ${prefix}_failing.rpt]
while {[gets $failing line] >= 0} {
  if {![string match *(VIOLATED)* $line]} {
    continue
  }
  incr failing_count
  set fields [regexp -all -inline {\S+} $line]
  set endpoint [lindex $fields 0]
  set slack [lindex $fields end-1]
  if {[lindex $fields 1] in {(input) (output)}} {
    set class ports
  } elseif {[string match u_engine* $endpoint]} {
    set class partitions
  } else {
    set class top
  }
  incr class_count($class)
  set class_worst($class) [expr {min($class_worst($class), $slack)}]
}
close $failing
if {$failing_count > 0} {
  puts [format "flat: failing endpoints at ports %d (worst %.2f ps), in partitions %d (worst %.2f ps), at the top %d (worst %.2f ps)" \
    $class_count(ports) $class_worst(ports) $class_count(partitions) $class_worst(partitions) \
    $class_count(top) $class_worst(top)]
}

# WORST PATHS
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} > $prefix.rpt
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $prefix.summary

# BOUNDARY PATHS
# Paths into a partition pass one of its input pins, and paths out of it one
# of its output pins. A path through a whole partition shows in both.
set partition_pins [lmap instance $instances { string cat $instance /* }]
set into_pins [get_pins $partition_pins -filter "direction == input"]
set out_pins  [get_pins $partition_pins -filter "direction == output"]
report_checks -path_delay $delay -through $into_pins -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded > ${prefix}_into.rpt
report_checks -path_delay $delay -through $out_pins -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded > ${prefix}_out.rpt
report_checks -path_delay $delay -through $into_pins -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $prefix.summary
report_checks -path_delay $delay -through $out_pins -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $prefix.summary

# PARTITION PORTS
# Worst slack through every port of every partition, for the comparison of
# the views with flat timing. Flat, a port is taken at the leaf pins of its
# net inside the partition: the driver of an output, the loads of an input.
#
# The top bounds scan_en in func mode by a delay that ignores clock latency,
# and a view cannot leave out the latency inside the partition. For the
# comparison only, scan_en is timed as the partition's own constraints time
# it, as an input against core_clk.
if {$mode eq "func"} {
  unset_path_exceptions -setup -from [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports scan_en]
  set_input_delay -clock core_clk -max 0 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0 [get_ports scan_en]
}
set ports [open ${prefix}_ports.txt w]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port in {core_clk VDD VSS}} {
      continue
    }
    set direction [get_property $pin direction]
    if {$level eq "view"} {
      set leaves [list $pin]
    } else {
      set leaves {}
      set net_name $instance/$port
      if {$timer eq "router"} {
        set net_name [string map {\[ \\\[ \] \\\]} $net_name]
      }
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
        if {[string match $instance/* [get_full_name $leaf]] && ![get_property $leaf is_hierarchical]
            && [get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
          lappend leaves $leaf
        }
      }
      if {![llength $leaves]} {
        puts "flat: no leaf pin inside $instance for port $port"
        exit 1
      }
    }
    set slack ""
    foreach leaf $leaves {
      set value [get_property $leaf slack_$delay]
      if {$value eq "INF" || abs($value) > 1e20} {
        continue
      }
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    puts $ports [format "%s %s %s %s" $instance $port $direction [expr {$slack eq "" ? "none" : $slack}]]
  }
}
close $ports

# RESULT
set line [format "%s %s %s %s %.4f %.4f %d" $label $mode $corner $side $worst_ns $total_ns $failing_count]
set summary [open $prefix.summary a]
puts $summary $line
close $summary
puts $line

if {$worst < 0 || $failing_count > 0} {
  exit 1
}
exit 0
