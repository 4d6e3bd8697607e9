# Scan stitching

source [file join [file dirname [info script]] stage_setup.tcl]
read_db [file join $build place.odb]
read_sdc [file join $project constraints func.sdc]
source [file join $platform setRC.tcl]
set_dont_use [get_lib_cells $dont_use_patterns]

# Keep the placement's padding of one site each side
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports

# Find the clock port behind a clock net
# The walk goes back through clock gates and buffers. A result is kept for every net it passes.
array set clock_of_net {}
proc clock_root {net} {
    global clock_of_net
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set input [$driver findITerm A]
            } else {
                error "scan_stitch: clock net $name is driven by [$driver getName] ($master)"
            }
            set root [clock_root [$input getNet]]
        }
    }
    if {$root eq ""} {
        error "scan_stitch: clock net $name has no driver"
    }
    set clock_of_net($name) $root
    return $root
}

# Collect the scan flops by clock
set micron [$block getDbUnitsPerMicron]
set flops(clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} {
        error "scan_stitch: [$inst getName] is clocked from $root"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y]
}
puts "scan_stitch: [llength $flops(clk)] flops on clk, [llength $flops(cfg_clk)] on cfg_clk"

# Order a group of flops up its west half and down its east half
# Both ends of a chain then lie at the south edge, where the scan ports are.
proc order_loop {group} {
    set by_x [lsort -integer -index 1 $group]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# Split the clk flops into 15 columns of equal count
# Chain 15 holds the cfg_clk flops, so that no chain mixes the domains.
set core_chains 15
set by_x [lsort -integer -index 1 $flops(clk)]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [order_loop [lrange $by_x $first $last]]
}
lappend chains [order_loop $flops(cfg_clk)]

# Connect scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
# The RTL ties scan_out low, and placement put a port buffer behind each one, so the buffer input moves from the
# tie cell to the chain.
set report [open [file join $build scan_chains.txt] w]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clock [expr {$chain < $core_chains ? "clk" : "cfg_clk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    puts $report "chain $chain length [llength $members] clock $clock"
    foreach member $members {
        set inst [lindex $member 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "scan_stitch: SI of [$inst getName] is already connected"
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
        puts $report [$inst getName]
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    # Remove the tie cell once nothing else reads it
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $members]
    puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
}
close $report
odb::dbIntProperty_create $block scan_chains [llength $chains]

# Buffer each scan input at its pin
# Placement buffered the ports before the chains existed, when the scan inputs had no load, so three of them
# reached their first flop with no port buffer in run 10. Each one now gets the port buffer of the other inputs.
set port_buffer_cell BUFx2_ASAP7_75t_L
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    set y [expr {[ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name "scan_in_buffer_$chain" -net_name "scan_in_buffered_$chain"
}
puts "scan_stitch: [llength $chains] scan input buffers"

# Give each cfg_clk scan input a buffer of its own
# The cfg_clk chain needs most of its hold delay on every link (240 ps of hold uncertainty). With the SI on the
# flop's functional output net, hold repair put that delay ahead of the functional fan-out, and in run 10 it
# delayed the register port's crossing into clk by 438 ps. Behind its own buffer the SI is the only load that
# hold repair can delay.
set si_buffers 0
foreach member [lrange [lindex $chains end] 1 end] {
    set inst [lindex $member 0]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/SI"] \
        -buffer_name "scan_si_buffer_$si_buffers"
    incr si_buffers
}
puts "scan_stitch: $si_buffers cfg_clk scan input buffers"
puts "scan_stitch: longest chain [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"

# Repair the new nets and legalize
puts "scan_stitch: electrical repair"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing with the shift paths in place
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports scan_electrical.rpt]

# Write the stage
write_db [file join $build scan.odb]
