# Reroute the nets of the detailed router's markers on a routed database
#
# Reads ECO_IN (a routed database in the build folder) and ECO_MARKERS (the router's marker report of that
# database), destroys the wires of every signal net named in a marker, and routes those nets again from their
# global-route guides, with every other wire kept. Writes ECO_OUT and its own marker report, ECO_OUT's name with
# .rpt, so that a further round can start from it. The report keeps at most 10,000 markers of a type, so a net
# whose only markers lie beyond that cap keeps its wires in this round. Supply nets are never destroyed: a
# marker between a signal net and VDD or VSS is mended by the signal net's new route.

source [file join [file dirname [info script]] stage_setup.tcl]
set eco_in [file join $build $::env(ECO_IN)]
set eco_markers $::env(ECO_MARKERS)
set eco_out [file join $build $::env(ECO_OUT)]
set eco_rounds [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 2}]
read_db $eco_in
set block [ord::get_db_block]

# Collect the signal nets of the markers
set channel [open $eco_markers r]
set names [dict create]
set markers 0
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[string match "net:*" $source]} {
                set name [string range $source 4 end]
                if {$name ni {VDD VSS}} {
                    dict set names $name 1
                }
            }
        }
    }
}
close $channel
if {$markers == 0} {
    puts "route_eco: no marker in $eco_markers"
    exit 1
}

# Destroy their wires
set destroyed 0
set missing 0
foreach name [dict keys $names] {
    # The report escapes the brackets of bus bits, and list parsing takes the escapes off again
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "route_eco: $markers markers name [dict size $names] signal nets; $destroyed wires destroyed, $missing names not found"
if {$missing > 0} {
    exit 1
}

# Route them again
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc [file rootname $eco_out].rpt -droute_end_iter $eco_rounds -drc_report_iter_step 1 -verbose 1
write_db $eco_out
