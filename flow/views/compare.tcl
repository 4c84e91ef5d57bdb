package require json

lassign $argv results engine_report top_report flat_dir tolerance
if {$argc != 5} {
  puts "compare: expected RESULTS ENGINE_REPORT TOP_REPORT FLAT_DIR TOLERANCE_NS"
  exit 1
}
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "compare: $text"
}

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# SIGN-OFF REPORTS
# A report counts only for the layout and partition views that it judged:
# every DEF, Liberty and LEF among its inputs must still be as it read them.
# GDS files are left out, because each merge writes a new date into them.
set reports [dict create engine $engine_report top $top_report]
set items {}
set layouts {}
dict for {level path} $reports {
  if {![file readable $path]} {
    problem "$level: no sign-off report $path"
    continue
  }
  if {[catch {json::json2dict [read_file $path]} report]} {
    problem "$level: $path is no JSON report: $report"
    continue
  }
  puts "compare: $level sign-off $path says [dict get $report verdict]"
  foreach {input digest} [dict get $report inputs] {
    if {![regexp {\.(def|lib|lef)$} $input]} {
      continue
    }
    if {![file readable $input]} {
      problem "$level: sign-off read $input, which is gone"
    } elseif {[lindex [exec sha256sum $input] 0] ne $digest} {
      problem "$level: $input has changed since sign-off read it"
    } elseif {[string match *.def $input]} {
      lappend layouts $input
    }
  }
  if {[catch {dict get $report checks slack items} list]} {
    problem "$level: $path has no slack items"
    continue
  }
  foreach item $list {
    dict set items $level [dict get $item name] [dict get $item text]
  }
}

# Worst of the checks on one side, in ns.
set kinds {setup {setup output_setup recovery} hold {hold output_hold removal}}

proc signoff_slack {level side mode corner} {
  global items kinds problems
  set worst ""
  foreach kind [dict get $kinds $side] {
    set name $kind/$mode/$corner
    if {![dict exists $items $level $name]} {
      continue
    }
    set text [dict get $items $level $name]
    if {![regexp {^(-?[0-9.]+) ns} $text -> value]} {
      problem "$level: sign-off item $name unparsed: $text"
      return ""
    }
    set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
  }
  if {$worst eq ""} {
    problem "$level: sign-off has no $side item in $mode at $corner"
  }
  return $worst
}

# FLAT CHECK
# The summaries name no inputs, so a summary older than either layout that
# sign-off judged is taken as stale.
proc flat_slack {mode corner side} {
  global flat_dir layouts
  set path $flat_dir/${mode}_${corner}_$side.summary
  if {![file readable $path]} {
    problem "flat: no summary $path"
    return ""
  }
  foreach layout $layouts {
    if {[file mtime $path] < [file mtime $layout]} {
      problem "flat: $path is older than $layout"
      return ""
    }
  }
  set last [lindex [split [string trim [read_file $path]] "\n"] end]
  if {![regexp "^flat $mode $corner $side (-?\[0-9.\]+) " $last -> value]} {
    problem "flat: last line of $path unparsed: $last"
    return ""
  }
  return $value
}

# READ-BACK
set rows {}
foreach level {engine top flat} {
  foreach mode {func shift} {
    foreach {corner side short} {slow setup SS fast hold FF} {
      set path $results/${level}_${mode}_$corner.result
      set readback ""
      if {![file readable $path]} {
        problem "$level: no read-back $path"
      } elseif {![regexp "^readback $level $mode $corner $side (-?\[0-9.\]+) " [read_file $path] -> readback]} {
        problem "$level: read-back $path unparsed"
      }
      if {$level eq "flat"} {
        set reference [flat_slack $mode [string tolower $short] $side]
      } else {
        set reference [signoff_slack $level $side $mode $short]
      }
      set verdict failed
      set difference ""
      if {$readback ne "" && $reference ne ""} {
        set difference [expr {$readback - $reference}]
        if {abs($difference) <= $tolerance + 1e-9} {
          set verdict agrees
        } else {
          problem [format "%s %s %s: read back %.4f ns against %.4f ns" $level $mode $side $readback $reference]
        }
      }
      lappend rows [list $level $mode $side $reference $readback $difference $verdict]
    }
  }
}

# TABLE
puts [format "%-7s %-6s %-6s %10s %10s %9s  %s" level mode side reference "read back" "diff ps" verdict]
foreach row $rows {
  lassign $row level mode side reference readback difference verdict
  puts [format "%-7s %-6s %-6s %10s %10s %9s  %s" $level $mode $side \
    [expr {$reference eq "" ? "-" : [format %.4f $reference]}] \
    [expr {$readback eq "" ? "-" : [format %.4f $readback]}] \
    [expr {$difference eq "" ? "-" : [format %+.1f [expr {$difference * 1000}]]}] $verdict]
}

if {[llength $problems]} {
  puts "views read-back: [llength $problems] problems"
  exit 1
}
puts "views read-back: every figure within [expr {$tolerance * 1000}] ps"
