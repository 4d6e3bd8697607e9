# Global routing

source [file join [file dirname [info script]] corner_setup.tcl]
read_db [file join $build cts.odb]
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]
source [file join $platform setRC.tcl]
set_dont_use [get_lib_cells $dont_use_patterns]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports

# Set the routing layers and their capacity
# M7 carries the supply straps over a fifth to two fifths of its tracks, and M2 the cells' pins, so both
# keep more of their capacity in reserve than the middle layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.30

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file [file join $reports grt_congestion.rpt] -verbose

# Repair with global-route parasitics
# Only the nets that the repair changed are routed again.
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports grt_congestion_repair.rpt]
check_placement -verbose

# Report the stage
estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > [file join $reports grt_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -endpoint_path_count 1 -digits 1 \
    > [file join $reports grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports grt_electrical.rpt]
report_design_area

# Write the stage
write_db [file join $build grt.odb]
write_guides [file join $build grt.guide]
