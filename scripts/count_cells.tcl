# Placed cell count

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/flow/reports/cells.txt"}]
set clock_ports [expr {[info exists ::env(CHECK_CLOCK_PORTS)] ? $::env(CHECK_CLOCK_PORTS) : "clk cfg_clk"}]

proc stop {message} {
    puts "cells: FAIL $message"
    exit 1
}

if {![file readable $database]} {
    stop "cannot read $database"
}
puts "cells: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}

# Walk each clock from its port through buffers and gates
# Dummy loads are buffers or inverters that the tree builder hangs on a clock net with nothing on their output.
set tree [dict create]
set loads [dict create]
foreach port $clock_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        stop "$database has no net on clock port $port"
    }
    set queue [list [$term getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                    set output [$pin getNet]
                }
            }
            if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
                dict set loads [$inst getName] 1
            } elseif {![string match ICG* $master]} {
                dict set tree [$inst getName] 1
                lappend queue $output
            } else {
                lappend queue $output
            }
        }
    }
}

# Count by kind
# Cell names follow the OpenROAD commands that add them. Hold buffers are hold* from repair_timing -hold, port
# buffers input* and output* from buffer_ports, and the rest come from the repairs during and after placement.
set count [dict create cells 0 unplaced 0 taps 0 fill 0 macros 0 flops 0 latches 0 clock_gates 0 ties 0 \
    clock_buffers 0 dummy_loads 0 hold 0 repair 0 port_buffers 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        dict incr count macros
        continue
    }
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr count taps
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr count fill
        continue
    }
    dict incr count cells
    if {![$inst isPlaced]} {
        dict incr count unplaced
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
        dict incr count flops
    } elseif {[regexp {^(DHL|DLL)} $master_name]} {
        dict incr count latches
    } elseif {[regexp {^ICG} $master_name]} {
        dict incr count clock_gates
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        dict incr count ties
    }
    if {[dict exists $tree $name]} {
        dict incr count clock_buffers
    } elseif {[dict exists $loads $name]} {
        dict incr count dummy_loads
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        dict incr count hold
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        dict incr count port_buffers
    } elseif {[regexp {^(place|rebuffer|load_slew|wire|split|max_cap|max_length|fanout|buffer|clone)[0-9]+$} $name]} {
        dict incr count repair
    }
}

# Stop on a database that cannot give the counts
if {[dict get $count cells] == 0} {
    stop "no standard cells in $database"
}
if {[dict get $count unplaced] > 0} {
    stop "[dict get $count unplaced] standard cells in $database are not placed"
}
if {[dict get $count flops] == 0 || [dict get $count macros] == 0} {
    stop "$database has [dict get $count flops] flops and [dict get $count macros] macros"
}

# Report the counts
set lines [list "database $database"]
foreach {key label} {cells "standard cells" flops flops latches latches clock_gates "clock gates" \
                     clock_buffers "clock buffers" dummy_loads "clock dummy loads" hold "hold buffers" \
                     repair "repair buffers and clones" port_buffers "port buffers" ties "tie cells" macros macros \
                     taps "taps, not counted" fill "fillers and decaps, not counted"} {
    lappend lines [format "%-34s %d" $label: [dict get $count $key]]
}
lappend lines [format "placed %d standard cells, %d hold buffers, %d clock buffers, %d macros" \
    [dict get $count cells] [dict get $count hold] [dict get $count clock_buffers] [dict get $count macros]]

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
foreach line $lines {
    puts "cells: $line"
    puts $channel $line
}
close $channel
puts "cells: wrote $report"
