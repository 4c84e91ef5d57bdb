# Fillers are taken out for an edit and put back where no new or moved cell
# covers them, so that the release's fill keeps its names and places.
proc take_out_fillers {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fillers
}

proc put_back_fillers {fillers covering} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set covers {}
  foreach inst $covering {
    set box [$inst getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set free 1
    foreach cover $covers {
      lassign $cover cover_x cover_y cover_x_max cover_y_max
      if {$x < $cover_x_max && $cover_x < $x_max && $y < $cover_y_max && $cover_y < $y_max} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "fillers: $restored of [llength $fillers] back in place"
}
