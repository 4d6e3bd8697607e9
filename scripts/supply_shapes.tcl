# Area of the supply shapes on each layer, as a share of the core area, from a database's special wires and vias
# Usage: DB=build/flow/pdn.odb openroad -no_init -no_splash -exit scripts/supply_shapes.tcl
# Bounding boxes of each via's layer shapes are summed, so overlaps count twice; the figures describe how much
# of each routing layer the grid takes, not the grid's resistance.
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} { puts "supply_shapes: FAIL: no database in DB"; exit 1 }
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ca [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
array set area {}
array set count {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        # a via: count each of its layers' shapes
        set layers {}
        if {[$box getTechVia] ne "NULL"} {
          foreach b [[$box getTechVia] getBoxes] { lappend layers [[$b getTechLayer] getName] [expr {double([$b getDX])*[$b getDY]}] }
        } elseif {[$box getBlockVia] ne "NULL"} {
          set bv [$box getBlockVia]
          foreach b [$bv getBoxes] { lappend layers [[$b getTechLayer] getName] [expr {double([$b getDX])*[$b getDY]}] }
        }
        foreach {l a} $layers {
          if {![info exists area($l)]} {set area($l) 0; set count($l) 0}
          set area($l) [expr {$area($l) + $a / $micron / $micron}]
          incr count($l)
        }
      } else {
        set l [[$box getTechLayer] getName]
        if {![info exists area($l)]} {set area($l) 0; set count($l) 0}
        set area($l) [expr {$area($l) + double([$box getDX]) * [$box getDY] / $micron / $micron}]
        incr count($l)
      }
    }
  }
}
foreach l [lsort [array names area]] {
  puts [format "%-6s shapes %9d area %10.1f um2  %.1f%% of core" $l $count($l) $area($l) [expr {100.0*$area($l)/$ca}]]
}
if {[array size area] == 0} { puts "supply_shapes: FAIL: no supply shape found"; exit 1 }
