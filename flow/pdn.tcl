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
# M7 alone carries current north and south, so its share sets the drop. For 132 mW, heavy columns give each
# net 38.6% of M7 and light ones 35.4%.
set strap_width 0.544
set pitch(heavy) 1.408
set pitch(light) 1.536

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
# arrays put them 34 nm apart.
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

# Find the band between the macro walls
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}

# Find the VDD rails in the band
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_margin [expr {round(2.0 * $micron) + $row_height}]
set vdd_rails {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y > $band_bottom + $band_margin && $y < $band_top - $band_margin} {
            lappend vdd_rails $y
        }
    }
}
set vdd_rails [lsort -integer -unique $vdd_rails]
if {[llength $vdd_rails] == 0} {
    puts "pdn: FAIL: no VDD rail in the band"
    exit 1
}

# Lay M6 straps across the band in a second pass
# pdngen removes every M1-to-M7 stack that passes within spacing of an M6 shape of either net, so M6 straps in
# the core grid left whole rails without a stack (PDN-0178, PDN-0179). Laid after the stacks, an M6 strap only
# has to clear the other net's stacks, and pdngen keeps it whole where it covers its own net's. Each strap is
# 0.160 um wide and centred on a rail of its net, which keeps 0.16 um from the stack pads on the neighbouring
# rails. Each net has a strap every 16 rows, and the VSS strap lies seven rows above the VDD one, since the
# rails of the two nets lie an odd number of rows apart.
set band_width 0.160
set band_pitch [expr {16 * $row_height}]
set band_shift [expr {7 * $row_height}]
set first_rail [lindex $vdd_rails 0]
set band_count [expr {int(($band_top - $band_margin - $band_shift - $first_rail) / $band_pitch) + 1}]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name band -voltage_domains CORE
add_pdn_stripe -grid band -layer M6 -width $band_width -pitch [expr {$band_pitch / double($micron)}] \
    -spacing [expr {($band_shift - $band_width * $micron) / double($micron)}] \
    -offset [expr {($first_rail - [$core yMin]) / double($micron)}] -number_of_straps $band_count -starts_with POWER
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch 0.078
pdngen
puts [format "pdn: band %.2f-%.2f um, %d M6 strap pairs every %.2f um" [expr {$band_bottom / double($micron)}] \
    [expr {$band_top / double($micron)}] $band_count [expr {$band_pitch / double($micron)}]]

# Check that every band strap spans the core
set full_length [expr {round(0.9 * [$core dx])}]
foreach net_name {VDD VSS} {
    set whole 0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            if {[$box yMin] > $band_bottom && [$box yMax] < $band_top && [$box getDX] >= $full_length} {
                incr whole
            }
        }
    }
    if {$whole != $band_count} {
        puts "pdn: FAIL: $net_name has $whole whole M6 straps in the band, not $band_count"
        exit 1
    }
}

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
