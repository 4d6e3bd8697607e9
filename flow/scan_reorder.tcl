# Scan order by clock leaf

# Sourced by cts.tcl once the tree is built. The scan stage orders each clk chain by location, before any leaf
# exists, so a chain crosses between leaves of different gates and depths at most of its links, and each such
# link can need hold delay. Here the inner members of each chain are regrouped by leaf: the groups keep the
# chain's order of their mean position, and the members of one group their order. The first and last member of
# each chain stay, so the scan ports' links do not change. The order goes to scan_chains_cts.txt, which the
# scan shift simulation of the final netlist reads.

set scan_report_in [file join $build scan_chains.txt]
set scan_report_out [file join $build scan_chains_cts.txt]
if {![info exists scan_gap]} {
    set scan_gap 64
}

# Read the chains that the scan stage wrote
set scan_chains_read {}
set handle [open $scan_report_in]
set current ""
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) clock (\S+)$} $line -> index length clock]} {
        set current [list $index $length $clock]
        lappend scan_chains_read [list $current {}]
    } elseif {$current eq ""} {
        error "scan_reorder: flop before the first chain line in $scan_report_in"
    } else {
        set last [lindex $scan_chains_read end]
        lset scan_chains_read end [list [lindex $last 0] [concat [lindex $last 1] [list $line]]]
    }
}
close $handle

# Give the driver of a net behind any buffers as {inst pin}
proc scan_driver {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list [$inst getName] [[$driver getMTerm] getName]]
    }
}

# Remove buffers that drive nothing, and their nets
proc scan_remove_dead_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            $output disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
    return $removed
}

set scan_block [ord::get_db_block]
set scan_out [open $scan_report_out w]
set hops_before 0
set hops_after 0
set wire_before 0.0
set wire_after 0.0
set longest_before 0.0
set longest_after 0.0

# Give the distance between two instances in um
proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach entry $scan_chains_read {
    lassign [lindex $entry 0] index length clock
    set names [lindex $entry 1]
    if {[llength $names] != $length} {
        error "scan_reorder: chain $index lists [llength $names] flops, not $length"
    }
    set insts {}
    foreach name $names {
        set inst [$scan_block findInst $name]
        if {$inst eq "NULL"} {
            error "scan_reorder: chain $index member $name is not in the database"
        }
        lappend insts $inst
    }

    # Check that the database holds the chain as listed
    for {set i 1} {$i < $length} {incr i} {
        set from [scan_driver [[[lindex $insts $i] findITerm SI] getNet]]
        if {$from ne [list [[lindex $insts [expr {$i - 1}]] getName] QN]} {
            error "scan_reorder: chain $index: SI of [lindex $names $i] is driven by $from"
        }
    }

    # The cfg_clk chain has one leaf and a buffer at every SI, so it stays as it is
    if {$clock ne "clk" || $length < 3} {
        set order $insts
    } else {
        # Group the inner members by leaf net, in the order of the groups' mean position
        # A leaf whose members lie far apart in the chain, as on both halves of a chain's loop, gives one
        # group for each run of members with gaps of at most scan_gap positions, so no link jumps across.
        set leaves [dict create]
        for {set i 1} {$i < $length - 1} {incr i} {
            set leaf [[[lindex $insts $i] findITerm CLK] getNet]
            dict lappend leaves [$leaf getName] $i
        }
        set keyed {}
        dict for {leaf positions} $leaves {
            set run {}
            foreach i $positions {
                if {[llength $run] > 0 && $i - [lindex $run end] > $scan_gap} {
                    lappend keyed [list [expr {[tcl::mathop::+ {*}$run] / double([llength $run])}] $run]
                    set run {}
                }
                lappend run $i
            }
            lappend keyed [list [expr {[tcl::mathop::+ {*}$run] / double([llength $run])}] $run]
        }
        set order [list [lindex $insts 0]]
        foreach group [lsort -real -index 0 $keyed] {
            foreach i [lindex $group 1] {
                lappend order [lindex $insts $i]
            }
        }
        lappend order [lindex $insts end]

        # Relink the inner scan inputs
        for {set i 1} {$i < $length - 1} {incr i} {
            [[lindex $order $i] findITerm SI] disconnect
        }
        for {set i 1} {$i < $length - 1} {incr i} {
            set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
            [[lindex $order $i] findITerm SI] connect $previous
        }
        # The last member now follows a different flop
        set last_si [[lindex $order end] findITerm SI]
        $last_si disconnect
        $last_si connect [[[lindex $order end-1] findITerm QN] getNet]
    }

    # Count the links that change leaf, and their length
    for {set i 1} {$i < $length} {incr i} {
        set hop_before [scan_distance [lindex $insts $i] [lindex $insts [expr {$i - 1}]]]
        set hop_after [scan_distance [lindex $order $i] [lindex $order [expr {$i - 1}]]]
        set wire_before [expr {$wire_before + $hop_before}]
        set wire_after [expr {$wire_after + $hop_after}]
        set longest_before [expr {max($longest_before, $hop_before)}]
        set longest_after [expr {max($longest_after, $hop_after)}]
        if {[[[lindex $insts $i] findITerm CLK] getNet] ne [[[lindex $insts [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr hops_before
        }
        if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr hops_after
        }
    }
    puts $scan_out "chain $index length $length clock $clock"
    foreach inst $order {
        puts $scan_out [$inst getName]
    }
}
close $scan_out
set scan_dead [scan_remove_dead_buffers]
puts "scan_reorder: links between leaves $hops_before before, $hops_after after; $scan_dead idle buffers removed"
puts [format "scan_reorder: link length %.0f um before, %.0f um after; longest link %.1f um before, %.1f um after" \
    $wire_before $wire_after $longest_before $longest_after]
puts "scan_reorder: order written to $scan_report_out"
