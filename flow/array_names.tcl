# Array flop names

# Read the array shapes of the RTL
set arrays [dict create]
set file [open [file join $build arrays.txt]]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name left right width
    dict set arrays $name [list $left $right $width]
}
close $file
if {[dict size $arrays] == 0} {
    error "array_names: [file join $build arrays.txt] lists no array"
}

# Find each flop of a flattened array
# Synthesis names such a flop after its bit of the flattened vector, which holds the right-hand element in
# its low bits. Flop bank_state[3] of "bank_state_t bank_state [2]" is element 0, bit 1, which the RTL
# names bank_state[0][1], or bank_state[0] for a one-bit element. Database names escape the brackets.
set block [ord::get_db_block]
set renames {}
set renamed [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {![regexp {^(.*)\[([0-9]+)\](\$[^\[\]]*)?$} $name -> base bit suffix]} continue
    if {![dict exists $arrays $base]} continue
    lassign [dict get $arrays $base] left right width
    set size [expr {abs($left - $right) + 1}]
    if {$bit >= $size * $width} {
        error "array_names: $name lies beyond $base, $size elements of $width bits"
    }
    set element [expr {$right + ($left > $right ? 1 : -1) * ($bit / $width)}]
    set new "$base\[$element\]"
    if {$width > 1} {
        append new "\[[expr {$bit % $width}]\]"
    }
    lappend renames $inst [string map {[ \\[ ] \\]} $new$suffix]
    dict incr renamed $base
}
if {[llength $renames] == 0} {
    error "array_names: no flop is named after a bit of an array"
}

# Rename through unique names first
# Elements of one bit swap names among themselves, so a final name can still be taken.
set index 0
foreach {inst new} $renames {
    if {![$inst rename "array_names_[incr index]"]} {
        error "array_names: array_names_$index is taken"
    }
}
foreach {inst new} $renames {
    if {![$inst rename $new]} {
        error "array_names: [string map {\\[ [ \\] ]} $new] is taken"
    }
}

# Check the arrays left without a renamed flop
# Synthesis may merge an array into other flops. A flop that still carries its name must have been renamed.
set merged {}
foreach name [lsort [dict keys $arrays]] {
    if {[dict exists $renamed $name]} continue
    foreach inst [$block getInsts] {
        set other [string map {\\[ [ \\] ]} [$inst getName]]
        if {[[$inst getMaster] isSequential] && [string first $name $other] == 0
            && [string index $other [string length $name]] in {[ $ .}} {
            error "array_names: flop $other of array $name is not named after one of its bits"
        }
    }
    lappend merged $name
}
puts "array_names: [expr {[llength $renames] / 2}] flops of [dict size $renamed] arrays renamed"
if {[llength $merged] > 0} {
    puts "array_names: no flop left of [join $merged {, }]"
}
