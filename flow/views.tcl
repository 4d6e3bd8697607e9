# Hand-off timing and abstract views

# One corner a session, because with several corners loaded the fast view takes the slow clock-to-output.
set lib_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] stage_setup.tcl]
read_db [file join $build final.odb]
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $build final.spef]

set views [file join $build views]
file mkdir $views

# Write the Liberty view of this corner
# The timing model would count the SDC's port driving cell into every arc, so the inputs are driven ideally here
# and the integrator's own drivers apply.
set_drive 0 [all_inputs]
write_timing_model [file join $views gloucester_dbf_$lib_corner.lib]

# Write the abstract once
if {$lib_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views gloucester_dbf.lef]
    file copy -force [file join $build final.v] [file join $views gloucester_dbf.v]
    file copy -force [file join $build final.sdc] [file join $views gloucester_dbf.sdc]
    file copy -force [file join $build final.spef] [file join $views gloucester_dbf.spef]
    file copy -force [file join $build final.gds] [file join $views gloucester_dbf.gds]
}
puts "views: wrote the $lib_corner views to $views"
