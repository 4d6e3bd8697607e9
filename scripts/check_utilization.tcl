# Utilization check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set start_database [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/pdn.odb"}]
set limits [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/gloucester_dbf.limits.toml"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/flow/reports/utilization.txt"}]
set lines {}

proc stop {message} {
    puts "utilization: FAIL $message"
    exit 1
}

proc figure {line} {
    puts "utilization: $line"
    lappend ::lines $line
}

# Measure cells, taps and macros over the core
# Fillers and decaps are left out, because they only take up space that placement left free.
proc measure {block path} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
    if {$core_area <= 0} {
        stop "$path has no core area"
    }
    set area [dict create cells 0.0 taps 0.0 macros 0.0]
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        if {[$master isBlock]} {
            set kind macros
        } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set kind taps
        } else {
            set kind cells
        }
        dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] / $micron * [$master getHeight] / $micron}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
    if {$used <= 0} {
        stop "$path holds no cells"
    }
    set percent [expr {100.0 * $used / $core_area}]
    set recorded [odb::dbDoubleProperty_find $block start_utilization_pct]
    if {$recorded ne "NULL"} {
        set recorded [$recorded getValue]
    }
    return [list $percent $core_area $area $unplaced $recorded]
}

proc describe {name path result} {
    lassign $result percent core_area area unplaced recorded
    figure [format "%s %.1f%% of %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2), %s" $name $percent $core_area \
        [dict get $area cells] [dict get $area taps] [dict get $area macros] [file tail $path]]
    if {$recorded ne "NULL"} {
        figure [format "%s records a starting utilization of %.1f%%" [file tail $path] $recorded]
    }
}

foreach path [list $database $start_database $limits] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

# Measure the placed design
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
set placed [measure $block $database]
if {[lindex $placed 3] > 0} {
    stop "[lindex $placed 3] instances in $database are not placed"
}
describe placed $database $placed

# Measure the starting point from the floorplan or grid stage
puts "utilization: reading $start_database"
set start_db [odb::dbDatabase_create]
if {[catch {odb::read_db $start_db $start_database} message] || [$start_db getChip] eq "NULL"} {
    stop "cannot read a design from $start_database"
}
set start_block [[$start_db getChip] getBlock]
set start [measure $start_block $start_database]
describe start $start_database $start
set plan_start 52.0
set placed_percent [lindex $placed 0]
set start_percent [lindex $start 0]
set growth [format "growth %+.1f points" [expr {$placed_percent - $start_percent}]]
if {abs([lindex $placed 1] - [lindex $start 1]) > 1.0} {
    figure [format "note the cores differ (%.0f and %.0f um2), so the growth compares two floorplans" \
        [lindex $placed 1] [lindex $start 1]]
}

# Look for a utilization bar among the limits
set bar ""
set channel [open $limits r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\w*utilization\w*)\s*=\s*([0-9.]+)} $line -> key value]} {
        set bar $value
        puts "utilization: $limits sets $key = $value"
    }
}
close $channel

if {$bar eq ""} {
    set verdict REPORT
    figure [format "placed %.1f%%, start %.1f%% (plan %.0f%%), %s, no bar in %s %s" $placed_percent $start_percent \
        $plan_start $growth [file tail $limits] $verdict]
} else {
    set verdict [expr {$placed_percent <= $bar ? "PASS" : "FAIL"}]
    figure [format "placed %.1f%%, start %.1f%% (plan %.0f%%), %s, limit %s%% %s" $placed_percent $start_percent \
        $plan_start $growth $bar $verdict]
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
foreach line $lines {
    puts $channel $line
}
close $channel
puts "utilization: wrote $report"
if {$verdict eq "FAIL"} {
    exit 1
}
