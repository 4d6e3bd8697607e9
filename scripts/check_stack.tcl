# Seven-layer stack check

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh check_stack.tcl PLATFORM_DIR"
    exit 2
}
set platform [lindex $argv 0]
set removed {V7 M8 V8 M9}
set failures 0

proc fail {message} {
    puts "check_stack: FAIL $message"
    incr ::failures
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        return ""
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Look for removed names outside comments
proc find_names {path names} {
    set number 0
    set found {}
    foreach line [split [read_text $path] \n] {
        incr number
        regsub {#.*} $line {} line
        foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
            if {$word in $names} {
                lappend found "$number:$word"
            }
        }
    }
    return $found
}

set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set tracks [file join $platform openRoad make_tracks.tcl]
set set_rc [file join $platform setRC.tcl]
set rules [file join $platform rcx_patterns.rules]

# Check that no file names a removed layer
foreach path [list $tech_lef $tracks $set_rc] {
    puts "check_stack: scanning [file tail $path]"
    set found [find_names $path $removed]
    if {[llength $found] > 0} {
        fail "[file tail $path] names removed layers at [lrange $found 0 7] ([llength $found] in all)"
    }
}

# Collect routing layers and widths from the LEF
set routing {}
set widths [dict create]
set layer {}
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*$" $line]} {
        set layer {}
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING} $line] && $layer ni $routing} {
        lappend routing $layer
    } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width] && ![dict exists $widths $layer]} {
        dict set widths $layer $width
    }
}
puts "check_stack: routing layers $routing"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $routing} {
        fail "routing layer $layer is missing"
    }
}

# Check the extraction rules against the LEF
set rules_text [read_text $rules]
if {![regexp -line {^LayerCount\s+(\d+)} $rules_text -> layer_count]} {
    fail "[file tail $rules] has no LayerCount"
    set layer_count 0
}
set highest 0
foreach level [regexp -all -inline -line {^Metal\s+\d+} $rules_text] {
    set highest [expr {max($highest, [lindex $level 1])}]
}
puts "check_stack: extraction rules count $layer_count metals, highest pattern level $highest"
if {$layer_count != [llength $routing] || $highest != $layer_count} {
    fail "extraction rules have $layer_count metals (patterns up to $highest), the LEF [llength $routing]"
}

# Check sheet resistances that the flow writes into the database
set kit_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401}
foreach line [split [read_text $set_rc] \n] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer per_micron] && [dict exists $widths $layer]} {
        set ohms [expr {$per_micron * 1000.0 * [dict get $widths $layer]}]
        set expected [dict get $kit_ohms $layer]
        puts [format "check_stack: %s %.3f ohm/sq (kit %.3f)" $layer $ohms $expected]
        if {abs($ohms - $expected) > 0.001} {
            fail "$layer sheet resistance [format %.4f $ohms] differs from the kit's $expected"
        }
        dict unset kit_ohms $layer
    }
}
if {[dict size $kit_ohms] > 0} {
    fail "no resistance set for [dict keys $kit_ohms]"
}

if {$failures > 0} {
    puts "check_stack: $failures failures in $platform"
    exit 1
}
puts "check_stack: PASS $platform"
