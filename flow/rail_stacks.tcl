# Rail stack thinning

# pdngen joins every M1 rail to every M7 strap of its net, which puts a via stack with landing pads on M2 to M6
# every 1.5 to 1.8 um along each rail, and the detailed router's violations gathered around those stacks. In a
# column of strap pitch p, rail i keeps its stack under strap j of its net (straps counted west to east) only
# where i + j is a multiple of K = round(stack_spacing / p), so that every strap still draws current from every
# K-th rail and each rail reaches a stack about every stack_spacing. A rail keeps both end stacks of each
# segment, because a short rail beside a macro otherwise loses its only stacks. K is 8 in both kinds of column,
# so each rail reaches a stack about every 11 to 12 um and carries at most about 6 um of cells to one
# (runs/run31_34_spacing_attempts.rst gives the router's violations and the drop against a K of 4).
set stack_spacing 11.6
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set segment_gap [expr {round(6.0 * $micron)}]

# Find each column's stack period
set periods {}
foreach column $columns {
    lassign $column kind left right
    set period [expr {max(1, round($stack_spacing / $pitch($kind)))}]
    lappend periods [list [expr {round($left * $micron)}] [expr {round($right * $micron)}] $period]
    puts [format "rail_stacks: %s column %.2f-%.2f um keeps every %d-th stack" $kind $left $right $period]
}

# Thin each net's stacks
set stacks_removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strap_lefts {}
    set boxes {}
    set rails [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            lappend boxes $box
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [[$box getBlockVia] getBottomLayer]
                } else {
                    set via [$via getBottomLayer]
                }
                if {[$via getName] eq "M1"} {
                    lassign [$box getViaXY] x y
                    dict lappend rails $y $x
                }
            } elseif {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > 100 * $micron} {
                lappend strap_lefts [$box xMin]
            }
        }
    }
    set strap_lefts [lsort -integer -unique $strap_lefts]

    # Choose the stacks to remove
    set removed_at [dict create]
    set stack_count 0
    dict for {y xs} $rails {
        set i [expr {round(($y - $core_bottom) / double($rail_pitch))}]
        set xs [lsort -integer $xs]
        set count [llength $xs]
        incr stack_count $count
        for {set k 0} {$k < $count} {incr k} {
            set x [lindex $xs $k]
            if {$k == 0 || $k == $count - 1} continue
            if {[lindex $xs $k] - [lindex $xs [expr {$k - 1}]] > $segment_gap} continue
            if {[lindex $xs [expr {$k + 1}]] - [lindex $xs $k] > $segment_gap} continue
            set period 1
            foreach span $periods {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                    set period [lindex $span 2]
                    break
                }
            }
            if {$period == 1} continue
            set j [lsearch -integer -bisect $strap_lefts $x]
            if {$j < 0} {
                puts "rail_stacks: FAIL: $net_name stack at $x $y lies under no strap"
                exit 1
            }
            if {($i + $j) % $period != 0} {
                dict set removed_at "$x $y" 1
            }
        }
    }

    # Keep every box but the removed stacks' vias and the fill centred on them
    set kept {}
    set vias_removed 0
    foreach box $boxes {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            if {[dict exists $removed_at "$x $y"]} {
                incr vias_removed
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lappend kept [list via $via $x $y $type]
            continue
        }
        set x_min [$box xMin]
        set y_min [$box yMin]
        set x_max [$box xMax]
        set y_max [$box yMax]
        if {$type eq "DRCFILL" && [dict exists $removed_at "[expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]"]} {
            continue
        }
        lappend kept [list shape [$box getTechLayer] $x_min $y_min $x_max $y_max $type]
    }

    # Write the kept boxes to a new special wire
    # Removing a box from a special wire walks the wire's whole list of boxes, so removing the stacks one by one
    # took over an hour. Writing the kept boxes afresh takes under a minute.
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach record $kept {
        if {[lindex $record 0] eq "via"} {
            lassign $record kind via x y type
            odb::dbSBox_create $wire $via $x $y $type
        } else {
            lassign $record kind layer x_min y_min x_max y_max type
            odb::dbSBox_create $wire $layer $x_min $y_min $x_max $y_max $type
        }
    }
    puts [format "rail_stacks: %s: %d of %d rail stacks removed, %d vias" \
        $net_name [dict size $removed_at] $stack_count $vias_removed]
    if {[dict size $removed_at] == 0 || $vias_removed < [dict size $removed_at]} {
        puts "rail_stacks: FAIL: $net_name lost no stack or a stack without its vias"
        exit 1
    }
    incr stacks_removed [dict size $removed_at]
}
