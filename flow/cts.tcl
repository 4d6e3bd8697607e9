# Clock tree

source [file join [file dirname [info script]] corner_setup.tcl]
read_db [file join $build scan.odb]
read_sdc [file join $project constraints func.sdc]
source [file join $platform setRC.tcl]
set_dont_use [get_lib_cells $dont_use_patterns]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports [file join $build reports]
file mkdir $reports

# Estimate clock wires on M5
# The tree is routed from M4 up, and the platform's default clock resistance is nearly three times M5's.
set_wire_rc -clock -layer M5

# Take the macros off the tree builder
# Left on, they get a macro tree of their own that arrives well before the registers. They are hung on the
# register tree below, ahead of their own interface registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Speed up the clock gates
# Synthesis maps every gate to ICGx1 RVT, whose delay the tree builder then adds to every free branch to
# balance the gated ones. The SLVT x4 gate takes about 15 ps off the whole tree.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates set to ICGx4_ASAP7_75t_SL"

# Build the register tree
# Strong SLVT buffers, leaf clusters of up to 30 sinks within 80 um and a buffer at least every 60 um gave
# the lowest insertion delay of the settings tried on this floorplan.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -distance_between_buffers 60 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Give the latest rising-edge arrival at a pin in ps
proc arrival_ps {pin_name} {
    set pin [get_pins $pin_name]
    set latest ""
    foreach vertex [$pin vertices] {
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

# Tell whether a clock net hangs on the ungated clk tree
# Only buffers may stand between it and the port, because every macro is clocked by clk itself.
proc on_free_tree {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
                    return 0
                }
                set next [[$driver findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
}

# Collect the clk tree drivers with their arrival
set tree_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]] || ![on_free_tree $net]} continue
        lassign [$driver getLocation] x y
        # Skip the tree builder's dummy loads, which have no sinks and so no arrival
        if {[llength [$net getITerms]] < 2} continue
        set pin_name "[$driver getName]/[[$iterm getMTerm] getName]"
        lappend tree_drivers [list $net $x $y [arrival_ps $pin_name]]
    }
}
puts "cts: [llength $tree_drivers] tree buffers"

# Hang each macro on the tree about 50 ps ahead of its interface registers
# The lead covers the 50 ps hold that every macro input needs, and the 1 ns register-to-macro paths can afford
# it. The tap is the tree net near the macro's clock pin whose arrival is closest to that target, searched
# further out until one lies within 15 ps of it.
set lead_ps 50.0
set tap_radius [expr {60 * $micron}]
set macro_report [open [file join $reports cts_macros.rpt] w]
foreach entry $macro_clocks {
    lassign $entry inst old_net
    set name [$inst getName]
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
    set register_arrival [expr {$sum / $count}]
    set target [expr {$register_arrival - $lead_ps}]

    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_error 1e9
    foreach radius [list $tap_radius [expr {2 * $tap_radius}] [expr {4 * $tap_radius}]] {
        foreach driver $tree_drivers {
            lassign $driver net x y arrival
            if {abs($x - $pin_x) + abs($y - $pin_y) > $radius} continue
            set error [expr {abs($arrival - $target)}]
            if {$error < $best_error} {
                set best $driver
                set best_error $error
            }
        }
        if {$best_error <= 15.0} break
    }
    if {$best eq ""} {
        error "cts: no tree net within reach of $name"
    }
    [$inst findITerm clk] connect [lindex $best 0]
    set line [format "%s interface registers %d at %.1f ps, target %.1f ps, tap %s at %.1f ps" \
        $name $count $register_arrival $target [[lindex $best 0] getName] [lindex $best 3]]
    puts "cts: $line"
    puts $macro_report $line
}
close $macro_report

# Time the ports against the built tree
# The SDC refers each port budget to the register nearest the mean clock arrival, which it finds only once the
# tree exists, so it is read again now.
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]

# Legalize the tree
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $reports cts_skew.rpt]
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner, then hold at both
# The hold margin leaves room for the difference between placement estimates and extracted wires.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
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
