set corner [string tolower $::env(HANDOFF_CORNER)]
if {$corner ni {ss ff}} {
  puts "handoff: unknown corner $corner, expected ss or ff"
  exit 1
}

# INPUTS
set lib_dir        $::env(HANDOFF_PLATFORM)/lib/NLDM
set top_netlist    $::env(HANDOFF_TOP_NETLIST)
set top_spef       $::env(HANDOFF_TOP_SPEF)
set engine_netlist $::env(HANDOFF_ENGINE_NETLIST)
set engine_spef    $::env(HANDOFF_ENGINE_SPEF)
set sdc            $::env(HANDOFF_SDC)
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

set missing 0
foreach path [concat $libs [list $top_netlist $top_spef $engine_netlist $engine_spef $sdc]] {
  if {![file readable $path]} {
    puts "handoff: cannot read $path"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -hier sqrd_top

foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "handoff: $instance is not linked to the partition netlist"
    exit 1
  }
}

# PARASITICS
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $engine_spef
}

# Each level is held to its own share of annotated nets, because the top has
# only 7% of the nets and a missing top SPEF would hide in the whole.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach scope [concat top $instances] {
  set open($scope) 0
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set scope [lindex [split $name /] 0]
  if {$scope ni $instances} {
    set scope top
  }
  incr open($scope)
}
foreach scope [concat top $instances] {
  set nets [llength [get_nets [expr {$scope eq "top" ? "*" : "$scope/*"}]]]
  if {$open($scope) > 0.01 * $nets} {
    puts "handoff: $open($scope) of $nets nets of $scope have no parasitics"
    exit 1
  }
}

# The SDC's port budgets follow the built tree. Its OCV derates are taken off,
# so that the figures are plain insertion delays.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# INSERTION DELAY
# Sinks are the flops and SRAM clock pins of each clock, in the top and in
# every partition, read flat from the clock port of the top.
proc group_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram_256x64"} {
    return sram
  }
  if {[string match u_engine* [get_full_name $pin]]} {
    return partition
  }
  return top
}

foreach clock {core_clk est_clk} {
  set period [get_property [get_clocks $clock] period]
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    puts "handoff: $clock has no sinks"
    exit 1
  }
  foreach group {all top partition sram} {
    set count($group) 0
    set sum($group) 0.0
    set least($group) {}
    set most($group) {}
  }
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || $early < 0 || $late > 10 * $period} {
      puts "handoff: no $clock arrival at [get_full_name $pin] ($early, $late)"
      exit 1
    }
    foreach group [list all [group_of $pin]] {
      incr count($group)
      set sum($group) [expr {$sum($group) + ($early + $late) / 2.0}]
      if {$least($group) eq "" || $early < [lindex $least($group) 0]} {
        set least($group) [list $early [get_full_name $pin]]
      }
      if {$most($group) eq "" || $late > [lindex $most($group) 0]} {
        set most($group) [list $late [get_full_name $pin]]
      }
    }
  }
  foreach group {all top partition sram} {
    if {$count($group) == 0} {
      continue
    }
    puts [format "handoff insertion %s %s %s sinks %d least %.1f most %.1f mean %.1f spread %.1f" \
      $clock $corner $group $count($group) [lindex $least($group) 0] [lindex $most($group) 0] \
      [expr {$sum($group) / $count($group)}] \
      [expr {[lindex $most($group) 0] - [lindex $least($group) 0]}]]
  }
  puts "handoff least $clock $corner [lindex $least(all) 1]"
  puts "handoff most $clock $corner [lindex $most(all) 1]"
}
exit 0
