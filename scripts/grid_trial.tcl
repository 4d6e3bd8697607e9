# Grid trial on a placed database
# Usage: TRIAL_DB=place.odb TRIAL_OUT=folder TRIAL_POWER=0.1579 TRIAL_LOAD=split|uniform \
#   TRIAL_GRID=flow|uniform|keep [TRIAL_SHARE=0.3 TRIAL_M6=1] [TRIAL_M7_ONLY=1] [TRIAL_WRITE=grid.odb] \
#   PROJECT_ROOT=. FLOW_BUILD=folder PLATFORM_DIR=platform openroad -no_init -no_splash -exit -threads 1 scripts/grid_trial.tcl
#
# Replaces the supply wiring of a copy of a placed database by another grid and solves both rails from the M7
# strap ends on the north and south die edges, as flow/ir.tcl does. TRIAL_GRID=flow builds the grid of
# flow/pdn.tcl. TRIAL_GRID=uniform builds M1 rails and M7 straps of 0.544 um that give each net TRIAL_SHARE of M7
# across the core, with the stacks of flow/pdn.tcl at every rail and strap crossing and no thinning, plus with
# TRIAL_M6=1 M6 straps of 0.160 um every 8.64 um a net across the core, each on a rail of its own net. The
# macros are joined as flow/pdn.tcl of 6c6ca0d joins them, without their own M6 straps where the core has M6
# straps. The load is fixed at TRIAL_POWER watts: with TRIAL_LOAD=split the macros draw the specification's power
# and the standard cells the rest in proportion to their area, with TRIAL_LOAD=uniform every cell and macro draws
# in proportion to its area. The power set for an instance adds to the tool's own figure for it, so the tool's
# switching activity is set to zero and only leakage (2.6 mW) remains of it. TRIAL_GRID=keep solves the grid
# that the copy already has. TRIAL_M7_ONLY=1 gives M1 to M6 and their vias almost no resistance. The database
# is never written, unless TRIAL_WRITE names a file for the copy with its new grid, which ends the script
# before the load is set.
foreach name {TRIAL_DB TRIAL_OUT TRIAL_POWER TRIAL_LOAD TRIAL_GRID} {
    if {![info exists ::env($name)]} {
        puts "grid_trial: FAIL: $name is not set"
        exit 1
    }
}
file mkdir $::env(TRIAL_OUT)
set supply 0.70

# Remove the supply wiring and feed pins of the copy
proc remove_grid {} {
    set block [ord::get_db_block]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        set port [$block findBTerm $net_name]
        if {$port ne "NULL"} {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    puts "grid_trial: supply wiring removed"
}

# Build the grid
# flow/pdn.tcl reads and writes its own databases, so here it reads the copy instead and writes nothing.
if {$::env(TRIAL_GRID) eq "keep"} {
    set lib_corner TT
    source [file join $::env(PROJECT_ROOT) flow stage_setup.tcl]
    read_db $::env(TRIAL_DB)
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    source [file join $platform setRC.tcl]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
} elseif {$::env(TRIAL_GRID) eq "flow"} {
    rename read_db flow_read_db
    proc read_db {args} {
        flow_read_db $::env(TRIAL_DB)
        remove_grid
    }
    rename write_db flow_write_db
    proc write_db {args} {}
    source [file join $::env(PROJECT_ROOT) flow pdn.tcl]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
} else {
    set lib_corner TT
    source [file join $::env(PROJECT_ROOT) flow stage_setup.tcl]
    read_db $::env(TRIAL_DB)
    remove_grid
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Size the straps from the shares on the 0.064 um track pitch
    set strap_width 0.544
    set track 0.064
    set pitch [expr {$track * 2 * round($strap_width / $::env(TRIAL_SHARE) / $track / 2)}]
    puts [format "grid_trial: M7 straps of %.3f um every %.3f um a net, share %.4f" \
        $strap_width $pitch [expr {$strap_width / $pitch}]]
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $pitch \
        -spacing [expr {$pitch / 2.0 - $strap_width}] -offset 0.5 -extend_to_boundary -snap_to_grid
    set m6_share 0.0
    if {[info exists ::env(TRIAL_M6)] && $::env(TRIAL_M6)} {
        set rail_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
        set m6_width 0.160
        set m6_share [expr {$m6_width / 8.640}]
        puts [format "grid_trial: M6 straps of %.3f um every 8.640 um a net on rails of their net, share %.4f" \
            $m6_width $m6_share]
        add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch 8.640 \
            -spacing [expr {15 * $rail_height - $m6_width}] -offset [expr {9 * $rail_height - $m6_width / 2.0}] \
            -starts_with POWER -snap_to_grid
        add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    }
    add_pdn_connect -grid core -layers {M1 M7} -max_columns 2 -cut_pitch 0.078

    foreach {grid master} {wide_macros fakeram7_256x256 narrow_macros fakeram_256x64} {
        define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
            -orient {R0 MY}
        if {$m6_share == 0} {
            add_pdn_stripe -grid $grid -layer M6 -width $strap_width -pitch 5.376 -spacing 2.144 -offset 1.0
            add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
        }
        add_pdn_connect -grid $grid -layers {M4 M7} -max_columns 2 -cut_pitch 0.078
    }
    pdngen

    # Feed each M7 strap end on the north and south die edges
    set die [$block getDieArea]
    set feed_length [expr {round(1.0 * $micron)}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set port [$block findBTerm $net_name]
        if {$port eq "NULL"} {
            set port [odb::dbBTerm_create $net $net_name]
        }
        $port setSigType [$net getSigType]
        $port setIoType INOUT
        set feeds 0
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                foreach {low high} [list [$box yMin] [expr {[$box yMin] + $feed_length}] \
                                         [expr {[$box yMax] - $feed_length}] [$box yMax]] {
                    if {$low != [$die yMin] && $high != [$die yMax]} continue
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $low [$box xMax] $high
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
        puts "grid_trial: $feeds feed points on $net_name"
    }
    source [file join $platform setRC.tcl]
}

# Count the stacks from M1
foreach net_name {VDD VSS} {
    set stacks 0
    set m7_area 0.0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set bottom [[$box getBlockVia] getBottomLayer]
                } else {
                    set bottom [$via getBottomLayer]
                }
                if {[$bottom getName] eq "M1"} {
                    incr stacks
                }
            } elseif {[[$box getTechLayer] getName] eq "M7"} {
                set m7_area [expr {$m7_area + [$box getDX] * double([$box getDY])}]
            }
        }
    }
    set die [$block getDieArea]
    set die_area [expr {[$die dx] * double([$die dy])}]
    puts [format "grid_trial: %s: %d V1 cuts on M1 rails, M7 share %.4f of the die" \
        $net_name $stacks [expr {$m7_area / $die_area}]]
}

# Write the copy with its trial grid and stop, for flow/ir.tcl
if {[info exists ::env(TRIAL_WRITE)]} {
    if {[info commands flow_write_db] ne ""} {
        flow_write_db $::env(TRIAL_WRITE)
    } else {
        write_db $::env(TRIAL_WRITE)
    }
    puts "grid_trial: wrote $::env(TRIAL_WRITE)"
    exit 0
}

# Keep only M7 resistive
if {[info exists ::env(TRIAL_M7_ONLY)] && $::env(TRIAL_M7_ONLY)} {
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set_layer_rc -layer $layer -resistance 1e-9
    }
    foreach via {V1 V2 V3 V4 V5 V6} {
        set_layer_rc -via $via -resistance 1e-9
    }
    puts "grid_trial: M1 to M6 and V1 to V6 set to 1e-9 kohm"
}

# Set the load
if {[info exists ::env(TRIAL_SDC)] && $::env(TRIAL_SDC)} {
    read_sdc [file join $::env(PROJECT_ROOT) constraints func.sdc]
}
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0
report_power
set macro_power [dict create fakeram7_256x256 6.0e-3 fakeram_256x64 2.0e-3]
set macro_total 0.0
set cell_area 0.0
set macro_area 0.0
set loads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[dict exists $macro_power [$master getName]]} {
        set macro_total [expr {$macro_total + [dict get $macro_power [$master getName]]}]
        set macro_area [expr {$macro_area + $area}]
        lappend loads [list $inst macro $area]
    } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend loads [list $inst cell $area]
    } else {
        lappend loads [list $inst none 0.0]
    }
}
set power $::env(TRIAL_POWER)
set total 0.0
foreach load $loads {
    lassign $load inst kind area
    if {$kind eq "none"} {
        set watts 0.0
    } elseif {$::env(TRIAL_LOAD) eq "uniform"} {
        set watts [expr {$power * $area / ($cell_area + $macro_area)}]
    } elseif {$kind eq "macro"} {
        set watts [dict get $macro_power [[$inst getMaster] getName]]
    } else {
        set watts [expr {($power - $macro_total) * $area / $cell_area}]
    }
    if {$::env(TRIAL_LOAD) eq "activity" && $kind ne "macro"} continue
    if {$::env(TRIAL_LOAD) eq "probe"} {
        set watts 1e-12
        if {[$inst getName] eq $::env(TRIAL_PROBE)} {
            set watts 6e-3
        }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
puts [format "grid_trial: load %s, %.1f mW set (%.1f um2 of cells, %.1f um2 of macros)" \
    $::env(TRIAL_LOAD) [expr {1e3 * $total}] [expr {$cell_area / $micron / $micron}] \
    [expr {$macro_area / $micron / $micron}]]

# Solve both rails
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set source_options {}
if {[info exists ::env(TRIAL_SOURCE)]} {
    set source_options [list -source_type $::env(TRIAL_SOURCE)]
}
foreach net {VDD VSS} {
    puts "grid_trial: solving $net"
    analyze_power_grid -net $net -voltage_file [file join $::env(TRIAL_OUT) $net.csv] \
        -error_file [file join $::env(TRIAL_OUT) $net.err] {*}$source_options
}
