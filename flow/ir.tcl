# Static IR estimate

# Judge the drop at the typical corner, where the limit applies
set lib_corner TT
source [file join [file dirname [info script]] stage_setup.tcl]
read_db [file join $build place.odb]
read_sdc [file join $project constraints func.sdc]
source [file join $platform setRC.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports
set supply 0.70

# Estimate cell power with the default activity
report_power > [file join $reports ir_power.rpt]
report_power

# Give the SRAMs their stated power
# The fakeram views carry no usable power, so each macro draws the figure of the specification.
set macro_power [dict create fakeram7_256x256 6.0e-3 fakeram_256x64 2.0e-3]
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_power $master]
        set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
    }
}
puts [format "ir: macros draw %.1f mW" [expr {1e3 * $macro_total}]]

# Solve each rail from the feed points at the M7 strap ends
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    puts "ir: solving $net"
    analyze_power_grid -net $net -voltage_file [file join $reports ir_$net.csv] \
        -error_file [file join $reports ir_$net.err]
}
