# Seven-layer ASAP7 platform

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh make_platform.tcl SOURCE_PLATFORM DESTINATION"
    exit 2
}
lassign $argv source destination

set removed_layers {V7 M8 V8 M9}
set removed_levels {8 9}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_any {line names} {
    regsub {#.*} $line {} line
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $names} {
            return 1
        }
    }
    return 0
}

# Copy the installed platform
puts "make_platform: copying $source to $destination"
file delete -force $destination
file mkdir [file dirname $destination]
file copy $source $destination

# Strip layers, vias and via rules from the technology LEF
set tech_lef [file join $destination lef asap7_tech_1x_201209.lef]
set kept {}
set block {}
set block_end {}
set dropped_blocks 0
foreach line [split [read_text $tech_lef] \n] {
    if {$block_end eq "" && [regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match "*;*" $line]} {
        set block [list $line]
        set block_end $name
        continue
    }
    if {$block_end ne ""} {
        lappend block $line
        if {[regexp "^\\s*END\\s+$block_end\\s*$" $line]} {
            set header [lindex $block 0]
            regexp {^\s*\S+\s+(\S+)} $header -> name
            set body_names 0
            foreach body_line $block {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> used] && $used in $removed_layers} {
                    set body_names 1
                }
            }
            if {$name in $removed_layers || $body_names} {
                incr dropped_blocks
            } else {
                lappend kept {*}$block
            }
            set block {}
            set block_end {}
        }
        continue
    }
    lappend kept $line
}
write_text $tech_lef [join $kept \n]
puts "make_platform: removed $dropped_blocks layer, via and via rule definitions from [file tail $tech_lef]"

# Drop the removed layers from the track set
set tracks [file join $destination openRoad make_tracks.tcl]
set kept {}
foreach line [split [read_text $tracks] \n] {
    if {![names_any $line $removed_layers]} {
        lappend kept $line
    }
}
write_text $tracks [join $kept \n]

# Drop the removed layers from the wire and via resistances
set set_rc [file join $destination setRC.tcl]
set kept {}
foreach line [split [read_text $set_rc] \n] {
    if {![names_any $line $removed_layers]} {
        lappend kept $line
    }
}
write_text $set_rc [join $kept \n]

# Remove levels 8 and 9 from the extraction rules
# OpenRCX counts metals by routing level, so the pad layer above M9 moves
# from level 10 to level 8 and every pattern that names it is renumbered.
set rules [file join $destination rcx_patterns.rules]
set top_level 10
set new_top [expr {$top_level - [llength $removed_levels]}]
set paragraphs {}
set dropped_patterns 0
foreach paragraph [regexp -all -inline {(?:[^\n]+\n?)+} [read_text $rules]] {
    set header [lindex [split $paragraph \n] 0]
    if {[string match "Metal *" $header]} {
        set levels [regexp -all -inline {\d+} $header]
        set hit 0
        foreach level $levels {
            if {$level in $removed_levels} {
                set hit 1
            }
        }
        if {$hit} {
            incr dropped_patterns
            continue
        }
        set renamed [regsub -all "\\m$top_level\\M" $header $new_top]
        set paragraph [string replace $paragraph 0 [string length $header]-1 $renamed]
    }
    regsub -line "^LayerCount $top_level\\s*$" $paragraph "LayerCount $new_top" paragraph
    lappend paragraphs [string trimright $paragraph \n]
}
write_text $rules "[join $paragraphs \n\n]\n"
puts "make_platform: removed $dropped_patterns extraction patterns, layer count now $new_top"

puts "make_platform: done"
