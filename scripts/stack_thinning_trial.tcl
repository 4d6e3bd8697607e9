# Trial: fewer supply via stacks, then the first round of detailed routing
# Usage: DB=grt.odb OUT=folder STEP_UM=2.688 ROUTE=1 openroad -no_init -no_splash -exit -threads 12 scripts/stack_thinning_trial.tcl
#
# flow/pdn.tcl joins every M1 rail to every M7 strap of its net with an M1-to-M7 via stack. Heavy columns (over a
# 256x256 macro) have strap pairs every 1.344 um, light ones every 2.688 um, so the band's heavy columns carry
# twice as many stacks. This trial keeps every strap and, in the heavy columns, removes the stacks under the
# straps of each net that lie less than STEP_UM east of the last strap of that net and column that kept them
# (2.688 gives the heavy columns the light columns' spacing). A strap loses its stacks only where the macro grid
# joins it. With CUT_BAND=1 only the stacks in the band between the macro walls go, and the thinned straps lose
# their part in the band, so that the band has the light columns' straps and stacks everywhere and the walls keep
# the heavy ones. It then runs round 0 of detailed routing on the global route's guides. It writes OUT/drt_round0.rpt and the log, and no database.
# PATTERN=stagger with K_HEAVY and K_LIGHT instead keeps every strap and removes stacks in every column: rail i keeps
# its stack under strap j of its net (straps counted west to east) only where i + j is a multiple of the column's K,
# so that each strap still takes current from every K-th rail and the rails reach a stack every K straps.
# ROUTE=0 removes the stacks and counts them without routing, and with WRITE=file.odb writes the thinned database,
# for example for a drop estimate by flow/ir.tcl. STEP_UM=none routes a database that such a call has written.
foreach name {DB OUT ROUTE STEP_UM} {
    if {![info exists ::env($name)]} { puts "stack_thinning_trial: FAIL: $name is not set"; exit 1 }
}
if {![file exists $::env(DB)]} { puts "stack_thinning_trial: FAIL: no database $::env(DB)"; exit 1 }
file mkdir $::env(OUT)
read_db $::env(DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Heavy columns, as flow/pdn.tcl finds them
set heavy {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    lappend heavy [list [$box xMin] [$box xMax]]
}
set merged {}
foreach span [lsort -integer -index 0 $heavy] {
    lassign $span left right
    if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
        lappend merged $span
    }
}
if {[llength $merged] == 0} { puts "stack_thinning_trial: FAIL: no fakeram7_256x256 in $::env(DB)"; exit 1 }
proc column_of {x} {
    set c 0
    foreach span $::merged {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return "heavy$c" }
        if {$x < [lindex $span 0]} { return "light$c" }
        incr c
    }
    return "light$c"
}

# The band between the macro walls, for CUT_BAND=1
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set cut_band [expr {[info exists ::env(CUT_BAND)] && $::env(CUT_BAND) == 1}]
if {$cut_band} {
    puts [format "stack_thinning_trial: CUT_BAND=1: band y %.2f to %.2f um" \
        [expr {$south_top / double($micron)}] [expr {$north_bottom / double($micron)}]]
}

proc via_bottom {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {$via eq "NULL"} { return "" }
    return [[$via getBottomLayer] getName]
}

set stagger [expr {[info exists ::env(PATTERN)] && $::env(PATTERN) eq "stagger"}]
if {$stagger && $::env(STEP_UM) ne "none"} {
    # PATTERN=stagger: every strap keeps a share of the stacks
    foreach name {K_HEAVY K_LIGHT} {
        if {![info exists ::env($name)] || ![string is integer -strict $::env($name)] || $::env($name) < 1} {
            puts "stack_thinning_trial: FAIL: PATTERN=stagger needs $name, a whole number of 1 or more"; exit 1
        }
    }
    set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set removed_total 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { puts "stack_thinning_trial: FAIL: no net $net_name"; exit 1 }
        set straps {}
        set boxes {}
        set stacks [dict create]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                lappend boxes $box
                if {[$box isVia]} {
                    if {[via_bottom $box] eq "M1"} { dict set stacks [$box getViaXY] 1 }
                    continue
                }
                if {[[$box getTechLayer] getName] ne "M7"} continue
                if {[$box getDY] < [expr {100 * $micron}]} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
        set straps [lsort -integer -unique -index 0 $straps]
        set lefts {}
        foreach strap $straps { lappend lefts [lindex $strap 0] }
        # Rail i keeps its stack under strap j of the net when i + j is a multiple of the column's K
        set stack_at [dict create]
        foreach key [dict keys $stacks] {
            lassign $key x y
            set j [lsearch -integer -bisect $lefts $x]
            if {$j < 0 || $x > [lindex $straps $j 1]} { puts "stack_thinning_trial: FAIL: stack at $x $y under no strap"; exit 1 }
            set k [expr {[string match heavy* [column_of $x]] ? $::env(K_HEAVY) : $::env(K_LIGHT)}]
            set i [expr {round(($y - [$core yMin]) / double($rail_pitch))}]
            if {($i + $j) % $k != 0} { dict set stack_at "$x $y" 1 }
        }
        set removed 0
        set removed_fill 0
        foreach box $boxes {
            if {[$box isVia]} {
                if {[via_bottom $box] ni {M1 M2 M3 M4 M5 M6}} continue
                lassign [$box getViaXY] x y
                if {[dict exists $stack_at "$x $y"]} { odb::dbSBox_destroy $box; incr removed }
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[dict exists $stack_at "$x $y"]} { odb::dbSBox_destroy $box; incr removed_fill }
            }
        }
        puts [format "stack_thinning_trial: %s: %d straps, %d of %d stacks removed (K %d heavy, %d light), %d vias and %d fill shapes" \
            $net_name [llength $straps] [dict size $stack_at] [dict size $stacks] $::env(K_HEAVY) $::env(K_LIGHT) $removed $removed_fill]
        if {$removed == 0} { puts "stack_thinning_trial: FAIL: nothing removed on $net_name"; exit 1 }
        incr removed_total $removed
    }
} elseif {$::env(STEP_UM) eq "none"} {
    # The database was thinned by an earlier call with WRITE
    set removed_total 0
    puts "stack_thinning_trial: STEP_UM=none, routing $::env(DB) as it is"
} else {
    set removed_total 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { puts "stack_thinning_trial: FAIL: no net $net_name"; exit 1 }
        # The net's full-height M7 straps, west to east, and its M1-to-M7 stacks
        set straps {}
        set boxes {}
        set stacks [dict create]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                lappend boxes $box
                if {[$box isVia]} {
                    if {[via_bottom $box] eq "M1"} { dict set stacks [$box getViaXY] 1 }
                    continue
                }
                if {[[$box getTechLayer] getName] ne "M7"} continue
                if {[$box getDY] < [expr {100 * $micron}]} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
        set straps [lsort -integer -unique -index 0 $straps]
        # A strap may lose its stacks only in a heavy column and only where the macro grid joins it elsewhere,
        # so that no strap is left joined to the grid at its feed points alone
        set joined {}
        foreach box $boxes {
            if {![$box isVia] || [dict exists $stacks [$box getViaXY]]} continue
            lappend joined [lindex [$box getViaXY] 0]
        }
        set joined [lsort -integer -unique $joined]
        # With CUT_BAND=1 each of the strap's two parts over the walls must keep a via of its own
        set wall_vias [dict create]
        if {$cut_band} {
            foreach box $boxes {
                if {![$box isVia]} continue
                lassign [$box getViaXY] x y
                if {$y > $south_top && $y < $north_bottom} continue
                set side [expr {$y <= $south_top ? "south" : "north"}]
                foreach strap $straps {
                    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { dict set wall_vias "[lindex $strap 0] $side" 1; break }
                }
            }
        }
        set candidates {}
        foreach strap $straps {
            set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
            if {![string match heavy* [column_of $centre]]} continue
            set low [lsearch -integer -bisect $joined [lindex $strap 1]]
            if {$low < 0 || [lindex $joined $low] < [lindex $strap 0]} continue
            if {$cut_band && !([dict exists $wall_vias "[lindex $strap 0] south"] && [dict exists $wall_vias "[lindex $strap 0] north"])} continue
            lappend candidates $strap
        }
        # In each heavy column, a strap keeps its stacks when it lies at least STEP_UM east of the last one that kept them
        set step [expr {round(0.99 * $::env(STEP_UM) * $micron)}]
        set thinned {}
        set kept_x ""
        set previous_column ""
        foreach strap $candidates {
            set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
            set column [column_of $centre]
            if {$column ne $previous_column} { set kept_x ""; set previous_column $column }
            if {$kept_x eq "" || $centre - $kept_x >= $step} {
                set kept_x $centre
            } else {
                lappend thinned $strap
            }
        }
        # The stacks under the thinned straps
        set stack_at [dict create]
        foreach key [dict keys $stacks] {
            lassign $key x y
            if {$cut_band && ($y <= $south_top || $y >= $north_bottom)} continue
            foreach strap $thinned {
                if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { dict set stack_at "$x $y" 1; break }
            }
        }
        set removed 0
        # The stack's vias, and the min-area fill that pdngen centres on it on the layers between
        set removed_fill 0
        foreach box $boxes {
            if {[$box isVia]} {
                if {[via_bottom $box] ni {M1 M2 M3 M4 M5 M6}} continue
                lassign [$box getViaXY] x y
                if {[dict exists $stack_at "$x $y"]} { odb::dbSBox_destroy $box; incr removed }
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[dict exists $stack_at "$x $y"]} { odb::dbSBox_destroy $box; incr removed_fill }
            }
        }
        # With CUT_BAND=1 a thinned strap also loses its part in the band and keeps its parts over the walls
        set cut 0
        if {$cut_band} {
            set layer [[ord::get_db_tech] findLayer M7]
            set remaining {}
            foreach wire [$net getSWires] { lappend remaining {*}[$wire getWires] }
            foreach box $remaining {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                if {[lsearch -exact $thinned [list [$box xMin] [$box xMax]]] < 0} continue
                if {[$box yMin] >= $south_top || [$box yMax] <= $north_bottom} continue
                set swire [$box getSWire]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $south_top STRIPE
                odb::dbSBox_create $swire $layer $x1 $north_bottom $x2 $y2 STRIPE
                incr cut
            }
            puts "stack_thinning_trial: $net_name: $cut straps cut at the band's edges"
            if {$cut == 0} { puts "stack_thinning_trial: FAIL: no strap cut on $net_name"; exit 1 }
        }
        puts [format "stack_thinning_trial: %s: %d straps, %d thinned, %d stacks, %d vias and %d fill shapes removed" \
            $net_name [llength $straps] [llength $thinned] [dict size $stack_at] $removed $removed_fill]
        if {[llength $thinned] == 0 || $removed == 0} { puts "stack_thinning_trial: FAIL: nothing removed on $net_name"; exit 1 }
        incr removed_total $removed
    }
}

if {$::env(ROUTE) != 1} {
    puts "stack_thinning_trial: $removed_total vias removed, not routed (ROUTE=$::env(ROUTE))"
    if {[info exists ::env(WRITE)]} {
        write_db $::env(WRITE)
        puts "stack_thinning_trial: wrote $::env(WRITE)"
    }
    exit 0
}

# Round 0 of detailed routing with the flow's settings (flow/detail_route.tcl)
set tech [ord::get_db_tech]
set tech_micron [$tech getDbUnitsPerMicron]
set pad_via [odb::dbTechVia_create $tech VIA7Pad]
set half [expr {round(0.05 * $tech_micron)}]
foreach layer_name {M7 V9 Pad} {
    odb::dbBox_create $pad_via [$tech findLayer $layer_name] -$half -$half $half $half
}
$pad_via setDefault
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc [file join $::env(OUT) drt_round0.rpt] -droute_end_iter 0 -verbose 1
puts "stack_thinning_trial: routed round 0 after removing $removed_total vias"
