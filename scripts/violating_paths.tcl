# Violating setup endpoints

# Time a placed database with placement parasitics (openroad), or a synthesized netlist with pin loads only (sta)
set lib_corner SS
source [file join $::env(PROJECT_ROOT) flow stage_setup.tcl]
set output $::env(PATHS_OUT)
if {[info exists ::env(PATHS_DB)]} {
    puts "violating_paths: reading $::env(PATHS_DB)"
    read_db $::env(PATHS_DB)
    read_sdc [file join $project constraints func.sdc]
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
} elseif {[info exists ::env(PATHS_NETLIST)]} {
    puts "violating_paths: reading $::env(PATHS_NETLIST)"
    read_verilog $::env(PATHS_NETLIST)
    link_design gloucester_dbf
    read_sdc [file join $project constraints func.sdc]
} else {
    puts "violating_paths: FAIL, set PATHS_DB or PATHS_NETLIST"
    exit 1
}

# Write one line per violating endpoint: slack in the library's time unit (ps), startpoint, endpoint
report_worst_slack -max -digits 1
report_tns -digits 1
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set handle [open $output w]
foreach path $paths {
    set slack [get_property $path slack]
    puts $handle [format "%.1f %s %s" $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $handle
puts "violating_paths: [llength $paths] violating endpoints written to $output"
