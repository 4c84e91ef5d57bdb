read_db $::env(ECO_TOP_START)
set db [ord::get_db]
set block [ord::get_db_block]
set cell $::env(TOP_PARTITION_CELL)

# PARTITION ABSTRACT
# The released database holds a library named after the old abstract's file,
# and a second library of that name is refused. The new abstract is read from
# a copy under another name, and every partition is moved onto its master.
set lef $::env(RESULTS_DIR)/${cell}_eco.lef
file copy -force $::env(TOP_PARTITION_LEF) $lef
read_lef -library $lef
set partition [[$db findLib ${cell}_eco] findMaster $cell]
if {$partition eq "NULL" || $partition eq ""} {
  utl::error FLW 30 "$lef has no macro $cell"
}

# The top's wires end on the released pins, so the outline and every pin
# shape must be those of the released abstract.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $cell || $master eq $partition} {
    continue
  }
  if {[$master getWidth] != [$partition getWidth] || [$master getHeight] != [$partition getHeight]} {
    utl::error FLW 31 "[$inst getName]: the new abstract is [$partition getWidth] x [$partition getHeight],\
      the released one [$master getWidth] x [$master getHeight]"
  }
  foreach term [$master getMTerms] {
    set new_term [$partition findMTerm [$term getName]]
    if {$new_term eq "NULL" || $new_term eq ""} {
      utl::error FLW 32 "the new abstract lacks pin [$term getName]"
    }
    set old_box [$term getBBox]
    set new_box [$new_term getBBox]
    if {[$old_box xMin] != [$new_box xMin] || [$old_box yMin] != [$new_box yMin]
        || [$old_box xMax] != [$new_box xMax] || [$old_box yMax] != [$new_box yMax]} {
      utl::error FLW 33 "pin [$term getName] of the new abstract has moved"
    }
  }
  if {![$inst swapMaster $partition]} {
    utl::error FLW 34 "[$inst getName] could not be moved onto the new abstract"
  }
  incr swapped
}
if {$swapped == 0} {
  utl::error FLW 35 "no instance of $cell in $::env(ECO_TOP_START)"
}
puts "partitions moved onto the new abstract: $swapped"

write_db $::env(RESULTS_DIR)/5_1_start.odb
