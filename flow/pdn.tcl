# Power grid

source [file join [file dirname [info script]] stage_setup.tcl]
read_db [file join $build floorplan.odb]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Split the core into heavy and light M7 columns
# A column is heavy where a 256x256 macro lies under it, north or south, because its current and the band's
# run the full height of the strap to the feeds at the die edges.
set heavy {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    lappend heavy [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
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
set columns {}
set left $core_left
foreach span $merged {
    lassign $span span_left span_right
    if {$span_left > $left} {
        lappend columns [list light $left $span_left]
    }
    lappend columns [list heavy $span_left $span_right]
    set left $span_right
}
if {$core_right > $left} {
    lappend columns [list light $left $core_right]
}

# Strap sizes, on the M7 track pitch of 0.064 um
# M7 alone carries current north and south, so its share sets the drop. Heavy columns give each net 35.4% of
# M7 and light ones 30.4%, in proportion to the current of each column type.
set strap_width 0.544
set pitch(heavy) 1.536
set pitch(light) 1.792

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
foreach column $columns {
    lassign $column kind left right
    set count [expr {max(1, int(floor(($right - $left) / $pitch($kind))))}]
    set used [expr {$count * $pitch($kind)}]
    set offset [expr {$left - $core_left + ($right - $left - $used) / 2.0}]
    add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $pitch($kind) \
        -spacing [expr {$pitch($kind) / 2.0 - $strap_width}] -offset $offset -number_of_straps $count \
        -extend_to_boundary -snap_to_grid
    puts [format "pdn: %s column %.2f-%.2f um, %d strap pairs at %.3f um" $kind $left $right $count $pitch($kind)]
}

# Connect the rails to M7
# Two cuts a layer keep the stacks narrow, and the wider cut pitch keeps V6 cuts 46 nm apart, since the default
# arrays put them 34 nm apart. M6 straps across the band would cut the rails beneath them off M7, because pdngen
# places no stack within about 0.5 um of an M6 strap (PDN-0179), so M6 straps run over the macros only.
add_pdn_connect -grid core -layers {M1 M7} -max_columns 2 -cut_pitch 0.078

# Macro grids
# M5 straps over each macro cross its M4 stripes, M6 straps cross the M5 straps and spread the macro's current
# along the wall, and the M7 straps cross those, so every via lies where two straps cross. Stacks from M4 to M7
# left M6 enclosures as wide as the M7 strap and 54 nm high, which count as wide metal, and signal wires beside
# them broke the spacing rule.
foreach {grid master} {wide_macros fakeram7_256x256 narrow_macros fakeram_256x64} {
    define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
        -orient {R0 MY}
    add_pdn_stripe -grid $grid -layer M5 -width 0.120 -pitch 2.688 -spacing 1.224 -offset 0.5 -snap_to_grid
    add_pdn_stripe -grid $grid -layer M6 -width $strap_width -pitch 5.376 -spacing 2.144 -offset 1.0
    add_pdn_connect -grid $grid -layers {M4 M5} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

pdngen
source [file join [file dirname [info script]] rail_stacks.tcl]

# Feed each M7 strap at its ends on the north and south die edges
# These are the points where the chip grid joins, and the drop analysis takes them as its sources.
set die [$block getDieArea]
set feed_length [expr {round(1.0 * $micron)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            foreach {edge_low edge_high} [list [$box yMin] [expr {[$box yMin] + $feed_length}] \
                                                 [expr {[$box yMax] - $feed_length}] [$box yMax]] {
                if {$edge_low != [$die yMin] && $edge_high != [$die yMax]} continue
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $edge_low [$box xMax] $edge_high
                $pin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "pdn: $feeds feed points on $net_name"
}

# Write the stage
source [file join $platform setRC.tcl]
write_db [file join $build pdn.odb]
