# Threshold-voltage mix check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/flow/reports/vt_mix.txt"}]

proc stop {message} {
    puts "vt_mix: FAIL $message"
    exit 1
}

if {![file readable $database]} {
    stop "cannot read $database"
}
puts "vt_mix: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}

# Sort the standard cells by Vt
# Taps, fillers and decaps carry no logic and come in one Vt from the flow, so they are left out. Tie cells
# stay in, because they are logic cells whose Vt the tools choose.
set counts [dict create L 0 R 0 SL 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr skipped
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown [$master getName]
    }
}
puts "vt_mix: $skipped taps, fillers and decaps left out"
if {[llength $unknown] > 0} {
    stop "[llength $unknown] cells of unknown Vt, such as [lindex [lsort -unique $unknown] 0]"
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
    stop "no standard cells in $database"
}

# Report the shares and judge SLVT
set limit 35.0
set lines [list "database $database"]
foreach {vt name} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $vt]
    lappend lines [format "%s %d of %d cells, %.1f%%" $name $count $cells [expr {100.0 * $count / $cells}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$slvt <= $limit ? "PASS" : "FAIL"}]
lappend lines [format "slvt share %.1f%% of %d cells, limit %.0f%% %s" $slvt $cells $limit $verdict]

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
foreach line $lines {
    puts "vt_mix: $line"
    puts $channel $line
}
close $channel
puts "vt_mix: wrote $report"
if {$verdict ne "PASS"} {
    exit 1
}
