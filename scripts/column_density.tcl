# Router markers, cells and pins in the band, by the grid's M7 column type
# Usage: DB=cts.odb REPORT=drt_violations.rpt openroad -no_init -no_splash -exit scripts/column_density.tcl
#
# flow/pdn.tcl makes a column heavy (strap pairs every 1.344 um) where a fakeram7_256x256 lies under it and light
# (every 2.688 um) elsewhere, with an M1-to-M7 via stack at every crossing of a strap and a rail of its net. This
# script takes the band between the south and the north macro walls and counts, for each column type, the cell
# area and the pins of the database's standard cells (by cell centre) and the markers of the detailed router's
# report (by the lower left corner of the marker, and those with VDD or VSS among their sources). It fails when
# an input is missing, when a marker line cannot be read or when it finds no marker.
foreach name {DB REPORT} {
    if {![info exists ::env($name)]} { puts "column_density: FAIL: $name is not set"; exit 1 }
    if {![file exists $::env($name)]} { puts "column_density: FAIL: no file $::env($name)"; exit 1 }
}
read_db $::env(DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Heavy columns and the band
set heavy {}
set south_top [expr {[$core yMin] / $micron}]
set north_bottom [expr {[$core yMax] / $micron}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    # Macros below the core's middle form the south wall, those above it the north wall
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set south_top [expr {max($south_top, [$box yMax] / $micron)}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / $micron)}]
    }
    if {[$master getName] eq "fakeram7_256x256"} {
        lappend heavy [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
    }
}
if {[llength $heavy] == 0 || $north_bottom <= $south_top} {
    puts "column_density: FAIL: no heavy column or no band in $::env(DB)"; exit 1
}
set merged {}
foreach span [lsort -real -index 0 $heavy] {
    lassign $span left right
    if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
        lappend merged $span
    }
}
proc kind {x} {
    foreach span $::merged {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return heavy }
    }
    return light
}
set core_width [expr {([$core xMax] - [$core xMin]) / $micron}]
set width(heavy) 0.0
foreach span $merged { set width(heavy) [expr {$width(heavy) + [lindex $span 1] - [lindex $span 0]}] }
set width(light) [expr {$core_width - $width(heavy)}]
set band [expr {$north_bottom - $south_top}]
puts [format "column_density: band y %.2f to %.2f um; heavy columns %.1f um wide, light %.1f um" \
    $south_top $north_bottom $width(heavy) $width(light)]

# Cells and pins
foreach k {heavy light} { set area($k) 0.0; set pins($k) 0; set markers($k) 0; set supply($k) 0 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {$y < $south_top || $y >= $north_bottom} continue
    set k [kind $x]
    set area($k) [expr {$area($k) + [$box getDX] * [$box getDY] / $micron / $micron}]
    incr pins($k) [llength [$inst getITerms]]
}

# Markers
set channel [open $::env(REPORT) r]
set sources ""
set read 0
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^violation type:} $line]} continue
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {[regexp {^\s*comment:} $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
            $line -> x y]} {
        puts "column_density: FAIL: line $number of $::env(REPORT) cannot be read: $line"; exit 1
    }
    incr read
    if {$y < $south_top || $y >= $north_bottom} continue
    set k [kind $x]
    incr markers($k)
    if {[regexp {net:VDD\M|net:VSS\M} $sources]} { incr supply($k) }
}
close $channel
if {$read == 0} { puts "column_density: FAIL: no marker in $::env(REPORT)"; exit 1 }
puts "column_density: $read markers read from $::env(REPORT)"
foreach k {heavy light} {
    set a [expr {$width($k) * $band}]
    puts [format "column_density: %-5s %8.1f um2 of band: cells %.1f%% of it, %.2f pins/um2, %d markers (%.1f per 100 um2), %d with VDD or VSS (%.1f per 100 um2)" \
        $k $a [expr {100.0 * $area($k) / $a}] [expr {$pins($k) / $a}] $markers($k) [expr {100.0 * $markers($k) / $a}] \
        $supply($k) [expr {100.0 * $supply($k) / $a}]]
}
