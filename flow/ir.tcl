# Static IR estimate

# Judge the drop at the typical corner, where the limit applies
set lib_corner TT
source [file join [file dirname [info script]] stage_setup.tcl]
read_db [file join $build place.odb]
source [file join $platform setRC.tcl]

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports
set supply 0.70

# Connect the repair buffers
# Placement adds buffers without supply connections, and the solver leaves out the current of any cell that
# is not joined to the rails.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Set the load to the grid's design power
# The power set on an instance adds to the tool's own figure for it, so the activity is set to zero and only
# the cells' leakage remains of that. The macros draw their stated power and the cells the rest, in proportion
# to their area.
set macro_power [dict create fakeram7_256x256 6.0e-3 fakeram_256x64 2.0e-3]
set cell_power 64.0e-3
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0
report_power > [file join $reports ir_power.rpt]
set cell_area 0.0
set cells {}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_power [$master getName]]} {
        set watts [dict get $macro_power [$master getName]]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set macro_total [expr {$macro_total + $watts}]
    } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set cell_area [expr {$cell_area + $area}]
        lappend cells [list [$inst getName] $area]
    }
}
foreach cell $cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$cell_power * $area / $cell_area}]
}
puts [format "ir: macros draw %.1f mW, %d cells %.1f mW" [expr {1e3 * $macro_total}] [llength $cells] \
    [expr {1e3 * $cell_power}]]

# Solve each rail from the feed points at the M7 strap ends
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    puts "ir: solving $net"
    analyze_power_grid -net $net -voltage_file [file join $reports ir_$net.csv] \
        -error_file [file join $reports ir_$net.err]
}
