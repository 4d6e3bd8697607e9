# Thin the rail stacks of a placed or clock-tree database (run 34)
#
# Reads THIN_DB from the build folder, rebuilds the M7 columns as flow/pdn.tcl does, runs flow/rail_stacks.tcl on
# the stacks that are left with stack_spacing THIN_SPACING and a segment test of THIN_SEGMENT_GAP um, and writes
# the database back. Run 34 gave it run 30's cts.odb with 11.6 and 13.0: only every fourth stack was left there, so
# stacks lie up to 6.2 um apart inside a segment. The grid stage itself thins the full set with a gap of 6 um.
source [file join $::env(PROJECT_ROOT) flow stage_setup.tcl]
read_db [file join $build $::env(THIN_DB)]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
# Split the core into heavy and light M7 columns
# A column is heavy where a 256x256 macro lies under it, north or south, because its current and the band's
# run the full height of the strap to the feeds at the die edges.
set heavy {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    lappend heavy [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
}
set merged {}
foreach span [lsort -real -index 0 $heavy] {
    lassign $span left right
    if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
        lappend merged $span
    }
}
set columns {}
set left $core_left
foreach span $merged {
    lassign $span span_left span_right
    if {$span_left > $left} {
        lappend columns [list light $left $span_left]
    }
    lappend columns [list heavy $span_left $span_right]
    set left $span_right
}
if {$core_right > $left} {
    lappend columns [list light $left $core_right]
}

# Strap sizes, on the M7 track pitch of 0.064 um
# M7 alone carries current north and south, so its share sets the drop. For 132 mW, heavy columns give each
# net 38.6% of M7 and light ones 35.4%.
set strap_width 0.544
set pitch(heavy) 1.408
set pitch(light) 1.536

# Run the grid stage's thinning with the two values replaced
set channel [open [file join $project flow rail_stacks.tcl] r]
set script [read $channel]
close $channel
set spacing_count [regsub -line {^set stack_spacing .*$} $script "set stack_spacing $::env(THIN_SPACING)" script]
set gap_count [regsub -line {^set segment_gap .*$} $script \
    "set segment_gap \[expr {round($::env(THIN_SEGMENT_GAP) * \$micron)}\]" script]
if {$spacing_count != 1 || $gap_count != 1} {
    puts "thin_rail_stacks: FAIL: flow/rail_stacks.tcl has no single stack_spacing or segment_gap line"
    exit 1
}
eval $script
write_db [file join $build $::env(THIN_DB)]
