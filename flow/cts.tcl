# Clock tree

source [file join [file dirname [info script]] corner_setup.tcl]
read_db [file join $build scan.odb]
read_sdc [file join $project constraints func.sdc]
source [file join $platform setRC.tcl]
set_dont_use [get_lib_cells $dont_use_patterns]

# Keep the placement's padding of one site each side
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports [file join $build reports]
file mkdir $reports

source [file join [file dirname [info script]] clock_wires.tcl]

# Tree parameters
# A leaf is one clock gate or buffer with at most 40 register clock pins inside 50 um (half perimeter), which
# keeps the clock slew at the pins near 40 ps at SS. The first two branch levels split the die in two, west
# and east and then north and south, so that no branch net spans the whole band; below them every branch
# buffer drives four, and the last one at most six leaves. Every leaf thus sits at the same depth.
set leaf_size 40
set leaf_span 50.0
set branch_arity {2 2}
set branch_fanout 4
set last_fanout 6
set halo 2.0
set leaf_gate ICGx8DC_ASAP7_75t_SL
set leaf_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
set upper_buffer BUFx24_ASAP7_75t_SL
set lower_buffer BUFx16f_ASAP7_75t_SL

# List the macros and their keep-out boxes
set macros {}
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] / double($micron) - $halo}] [expr {[$box yMin] / double($micron) - $halo}] \
        [expr {[$box xMax] / double($micron) + $halo}] [expr {[$box yMax] / double($micron) + $halo}]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
    [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
puts "cts: [llength $macros] macros"

# Give the centre of a pin in um as {x y}
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Give the bounding box {xmin ymin xmax ymax} of a list of {x y ...} items
proc bounding_box {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Tell whether a box overlaps a macro's keep-out
proc crosses_macro {box} {
    lassign $box left bottom right top
    foreach keep $::keep_out {
        lassign $keep keep_left keep_bottom keep_right keep_top
        if {$left < $keep_right && $right > $keep_left && $bottom < $keep_top && $top > $keep_bottom} {
            return 1
        }
    }
    return 0
}

# Split a list of {x y ...} items across its longer side, the given fraction of them to the low side
proc split_items {items fraction} {
    lassign [bounding_box $items] left bottom right top
    set axis [expr {($right - $left) >= ($top - $bottom) ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {max(1, round([llength $sorted] * $fraction))}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Split a list of items into two or four parts of equal count
proc split_into {items parts} {
    set halves [split_items $items 0.5]
    if {$parts == 2} {
        return $halves
    }
    set quarters {}
    foreach half $halves {
        if {[llength $half] < 2} {
            lappend quarters $half
            continue
        }
        lappend quarters {*}[split_items $half 0.5]
    }
    return $quarters
}

# Cut a domain's clock pins into leaf clusters
# A cluster that is too large, too wide or reaches over a macro is cut until it is none of these, so no leaf
# net has to run round a macro. Each cut falls between whole clusters of the full size where it can.
proc leaf_clusters {pins} {
    set box [bounding_box $pins]
    lassign $box left bottom right top
    set span [expr {($right - $left) + ($top - $bottom)}]
    set count [llength $pins]
    if {$count == 1 || ($count <= $::leaf_size && $span <= $::leaf_span && ![crosses_macro $box])} {
        return [list $pins]
    }
    set parts [expr {($count + $::leaf_size - 1) / $::leaf_size}]
    set fraction [expr {$parts >= 2 ? ($parts / 2) / double($parts) : 0.5}]
    lassign [split_items $pins $fraction] low high
    return [concat [leaf_clusters $low] [leaf_clusters $high]]
}

# Move a point out of any macro keep-out and into the core
proc free_point {x y} {
    lassign $::core_box core_left core_bottom core_right core_top
    set x [expr {min(max($x, $core_left + 1.0), $core_right - 1.0)}]
    set y [expr {min(max($y, $core_bottom + 0.5), $core_top - 0.5)}]
    foreach keep $::keep_out {
        lassign $keep left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Place a new cell centred on a point in um
proc add_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::micron - [$master getWidth] / 2.0)}] \
        [expr {round($y * $::micron - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc first_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ne "POWER" && \
            [[$iterm getMTerm] getSigType] ne "GROUND"} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no output"
}

# Give the clock pins {x y iterm} that a net drives
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [list {*}[pin_point $iterm] $iterm]
    }
    return $loads
}

# Build the leaves of one clock
# Each gate is copied into every cluster of its registers and the copy placed at the cluster's centre, so the
# gate's delay is the same on every path and the tree above needs no balancing between gated and free
# branches. Free registers get a buffer of about the gate's delay. Gives the leaf inputs as {x y iterm}.
proc build_leaves {clock_name net} {
    set leaves {}
    set free {}
    set gates {}
    foreach load [net_loads $net] {
        set inst [[lindex $load 2] getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* $master]} {
            lappend gates $inst
        } else {
            lappend free $load
        }
    }

    set count 0
    foreach cluster [leaf_clusters $free] {
        lassign [bounding_box $cluster] left bottom right top
        set name "${clock_name}_leaf_$count"
        set buffer [add_cell $::leaf_buffer $name [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
        set leaf_net [add_clock_net "${name}_net"]
        [first_output $buffer] connect $leaf_net
        foreach load $cluster {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend leaves [list {*}[pin_point [$buffer findITerm A]] [$buffer findITerm A]]
        incr count
    }
    puts "cts: $clock_name: [llength $free] free registers in $count leaves"

    set gate_master [[ord::get_db] findMaster $::leaf_gate]
    foreach gate $gates {
        set gate_name [$gate getName]
        set gated_net [[$gate findITerm GCLK] getNet]
        set clusters [leaf_clusters [net_loads $gated_net]]
        $gate swapMaster $gate_master
        set copies 0
        foreach cluster $clusters {
            lassign [bounding_box $cluster] left bottom right top
            lassign [free_point [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] x y
            if {$copies == 0} {
                set leaf $gate
                $leaf setLocation [expr {round($x * $::micron - [$gate_master getWidth] / 2.0)}] \
                    [expr {round($y * $::micron - [$gate_master getHeight] / 2.0)}]
            } else {
                set leaf [add_cell $::leaf_gate "${gate_name}_leaf_$copies" $x $y]
                foreach pin {ENA SE} {
                    [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set leaf_net [add_clock_net "[$gated_net getName]_leaf_$copies"]
                [$leaf findITerm GCLK] connect $leaf_net
                foreach load $cluster {
                    set iterm [lindex $load 2]
                    $iterm disconnect
                    $iterm connect $leaf_net
                }
            }
            lappend leaves [list {*}[pin_point [$leaf findITerm CLK]] [$leaf findITerm CLK]]
            incr copies
        }
        puts "cts: $clock_name: gate $gate_name, [llength [net_loads $gated_net]] registers kept, $copies leaves"
    }
    return $leaves
}

# Give the number of inputs that a branch buffer of a level drives
proc arity {level} {
    if {$level < [llength $::branch_arity]} {
        return [lindex $::branch_arity $level]
    }
    return $::branch_fanout
}

# Build one branch of the tree over a list of inputs {x y iterm}
# Each buffer stands at the centre of the box of the inputs it drives. Gives the buffer's input as {x y iterm}.
proc build_branch {clock_name inputs level depth index} {
    if {$level < $depth} {
        set children {}
        set part 0
        foreach part_inputs [split_into $inputs [arity $level]] {
            if {[llength $part_inputs] == 0} continue
            lappend children [build_branch $clock_name $part_inputs [expr {$level + 1}] $depth \
                [expr {$index * [arity $level] + $part}]]
            incr part
        }
    } else {
        set children $inputs
    }
    lassign [bounding_box $children] left bottom right top
    set master [expr {$level < [llength $::branch_arity] ? $::upper_buffer : $::lower_buffer}]
    set name "${clock_name}_branch_${level}_$index"
    set buffer [add_cell $master $name [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
    set net [add_clock_net "${name}_net"]
    [first_output $buffer] connect $net
    foreach child $children {
        [lindex $child 2] connect $net
    }
    lappend ::branch_buffers($clock_name) [list $level $buffer]
    return [list {*}[pin_point [$buffer findITerm A]] [$buffer findITerm A]]
}

# Build a whole clock: root buffer at the port, trunk to the first branch, branches, leaves
# Gives the nets above the leaves, which get wide wires.
proc build_clock {clock_name} {
    set port [$::block findBTerm $clock_name]
    set port_net [$port getNet]
    set leaves [build_leaves $clock_name $port_net]
    set depth 0
    set branches 1
    while {[llength $leaves] > $::last_fanout * $branches} {
        set branches [expr {$branches * [arity $depth]}]
        incr depth
    }
    foreach iterm [$port_net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            $iterm disconnect
        }
    }
    set ::branch_buffers($clock_name) {}
    set top [build_branch $clock_name $leaves 0 $depth 0]

    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::micron}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::micron}]
    set root [add_cell $::root_buffer "${clock_name}_root" $port_x $port_y]
    [$root findITerm A] connect $port_net
    set trunk [add_clock_net "${clock_name}_trunk"]
    [first_output $root] connect $trunk
    [lindex $top 2] connect $trunk
    puts [format "cts: %s: %d leaves under %d branch levels, first branch at %.1f %.1f um" \
        $clock_name [llength $leaves] [expr {$depth + 1}] [lindex $top 0] [lindex $top 1]]

    set branch_nets [list $trunk]
    foreach entry $::branch_buffers($clock_name) {
        lappend branch_nets [[first_output [lindex $entry 1]] getNet]
    }
    return $branch_nets
}

# Build the core clock and the register-port clock
# The macros stay on the port net until they are hung from the register tree below.
set branch_nets {}
foreach clock_name {clk cfg_clk} {
    lappend branch_nets {*}[build_clock $clock_name]
}

# Give every net above the leaves double width and spacing on M5 to M7
# The grid leaves M5 and M6 free over the band, and the router keeps clock nets on M5 to M7.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $micron}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $micron}]
}
create_ndr -name clock_branch -width $widths -spacing $spacings
set branch_rule [$block findNonDefaultRule clock_branch]
foreach net $branch_nets {
    $net setNonDefaultRule $branch_rule
}
puts "cts: [llength $branch_nets] branch nets at double width"

# Legalize the tree and time it
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Give the latest rising-edge arrival at a pin in ps
proc arrival_ps {pin_name} {
    set latest ""
    foreach vertex [[get_pins $pin_name] vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            set arrival [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    if {$latest eq ""} {
        error "cts: no clock arrival at $pin_name"
    }
    return $latest
}

# Give the mean clock arrival of the registers that reach a macro's inputs
proc interface_arrival {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {![string match */CLK $start_name]} continue
        set sum [expr {$sum + [arrival_ps $start_name]}]
        incr count
    }
    if {$count == 0} {
        error "cts: no interface registers found for $name"
    }
    return [expr {$sum / $count}]
}

# Hang each macro from the register tree about 50 ps ahead of its interface registers
# The lead covers the 50 ps hold that every macro input needs, and the 1 ns register-to-macro paths can afford
# it. Each macro gets its own buffer beside its clock pin, fed from a branch net within 100 um. The first pass
# feeds every macro through a BUFx12 from the branch whose arrival best fits, counting the buffer's delay and
# 1 ps per 100 um of feed. The second measures the feed's wire and picks branch and buffer again, with each
# buffer's delay into the pin's 25 fF taken from the SS Liberty tables.
set lead_ps 50.0
set reach 100.0
set first_buffer BUFx12_ASAP7_75t_SL
set buffer_ps {BUFx4_ASAP7_75t_SL 47.1 BUFx6f_ASAP7_75t_SL 30.3 BUFx8_ASAP7_75t_SL 33.3 BUFx12_ASAP7_75t_SL 29.0
    BUFx16f_ASAP7_75t_SL 23.6}
set wire_ps_per_um [dict create]
foreach inst $macros {
    dict set wire_ps_per_um [$inst getName] 0.01
}
foreach pass {first second} {
    sta::worst_slack_cmd max
    set taps {}
    foreach entry $branch_buffers(clk) {
        lassign $entry level buffer
        set output [first_output $buffer]
        lappend taps [list {*}[pin_point $output] [$output getNet] [arrival_ps "[$buffer getName]/Y"]]
    }
    foreach inst $macros {
        set name [$inst getName]
        set clock_pin [$inst findITerm clk]
        lassign [pin_point $clock_pin] pin_x pin_y
        set target [expr {[interface_arrival $name] - $lead_ps}]
        set masters [expr {$pass eq "first" ? [list $first_buffer] : [dict keys $buffer_ps]}]
        if {$pass eq "second"} {
            set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
            set tap [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
            lassign [pin_point [first_output $tap]] tap_x tap_y
            set distance [expr {max(1.0, abs($tap_x - $pin_x) + abs($tap_y - $pin_y))}]
            set feed [expr {[arrival_ps "$name/clk"] - [arrival_ps "[$tap getName]/Y"]}]
            set wire [expr {max(0.0, $feed - [dict get $buffer_ps [[$buffer getMaster] getName]])}]
            dict set wire_ps_per_um $name [expr {$wire / $distance}]
        }

        set best ""
        foreach tap $taps {
            lassign $tap x y net arrival
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $reach} continue
            foreach master $masters {
                set predicted [expr {$arrival + [dict get $wire_ps_per_um $name] * $distance \
                    + [dict get $buffer_ps $master]}]
                set error [expr {abs($predicted - $target)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $net $master]
                }
            }
        }
        if {$best eq ""} {
            error "cts: no branch net within $reach um of $name"
        }
        lassign $best error tap_net master

        if {$pass eq "first"} {
            set buffer [add_cell $master "clk_macro_[regsub -all {\W} $name _]" $pin_x $pin_y]
            set macro_net [add_clock_net "[$buffer getName]_net"]
            $macro_net setNonDefaultRule $branch_rule
            $clock_pin disconnect
            $clock_pin connect $macro_net
            [first_output $buffer] connect $macro_net
        } else {
            [$buffer findITerm A] disconnect
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        [$buffer findITerm A] connect $tap_net
        puts "cts: $pass pass: $name fed from [$tap_net getName] through $master"
    }
    detailed_placement
    estimate_parasitics -placement
}

# Record each macro's lead
sta::worst_slack_cmd max
set macro_report [open [file join $reports cts_macros.rpt] w]
foreach inst $macros {
    set name [$inst getName]
    set registers [interface_arrival $name]
    set arrival [arrival_ps "$name/clk"]
    set line [format "%s: interface registers at %.1f ps, macro at %.1f ps, offset %+.1f ps" \
        $name $registers $arrival [expr {$arrival - $registers}]]
    puts "cts: $line"
    puts $macro_report $line
}
close $macro_report

# Regroup the scan chains by leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time the ports against the built tree
# The SDC refers each port budget to the register nearest the mean clock arrival, which it finds only once the
# tree exists, so it is read again now.
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]

# Report the tree before repair
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_clock_skew -digits 1 > [file join $reports cts_skew.rpt]
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner, then hold at both
# The hold margin leaves room for the difference between placement estimates and extracted wires.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
# Hold repair may use the kit's delay cells, which the stage's patterns bar with the other *xp* cells
# In the trials of run 27, with the chains regrouped, they took the hold buffers from 3,264 to 1,109. Most of
# the rest lie on the register port's paths, which carry the 240 ps hold uncertainty of cfg_clk.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Legalize the repair with a wider search
# With the default reach of 500 sites and 100 rows, one of 6,908 hold buffers found no site on run 18's
# placement. The reach is given in um and covers the die; the largest move there was 36.9 um.
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# Report the stage
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > [file join $reports cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -endpoint_path_count 1 -digits 1 \
    > [file join $reports cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.rpt]
report_design_area

# Write the stage
write_db [file join $build cts.odb]
