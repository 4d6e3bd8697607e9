# Floorplan and scan check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set failures 0
set checked 0
set skipped 0

proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
    incr ::checked
}

proc skip {message} {
    puts "check_floorplan: skip $message"
    incr ::skipped
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {![file readable $database]} {
    puts "check_floorplan: FAIL cannot read $database"
    exit 1
}
if {$stage ne "placed" && $stage ne "grid"} {
    puts "check_floorplan: FAIL CHECK_STAGE is $stage, not placed or grid"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "check_floorplan: checking $database as a $stage database"

# Outline: 1.6:1, long side east-west
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    puts "check_floorplan: FAIL $database has no core area"
    exit 1
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
    fail [format "core is %.1f x %.1f um, aspect %.3f instead of 1.6 east-west" $core_width $core_height $aspect]
} else {
    pass [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
}

# Utilization at the start and now
set start [odb::dbDoubleProperty_find $block start_utilization_pct]
if {$start eq "NULL"} {
    fail "the database does not record the starting utilization"
} elseif {abs([$start getValue] - 52.0) > 1.0} {
    fail [format "starting utilization %.1f%% instead of 52%%" [$start getValue]]
} else {
    pass [format "starting utilization %.1f%%" [$start getValue]]
}
# Filler cells only fill the rows, so they do not count
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {$stage eq "grid"} {
    skip "placed utilization, because the cells of the grid database are not placed yet"
} elseif {$unplaced > 0} {
    fail "$unplaced instances are not placed"
} elseif {$utilization > 70.0} {
    fail [format "placed utilization %.1f%% is over 70%%" $utilization]
} else {
    pass [format "placed utilization %.1f%%" $utilization]
}

# Macros: 18, unrotated or mirrored, fixed, each wide macro beside its narrow partner
set before $failures
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {([a-z_]+_[0-9])[./]u_macro$} [$inst getName] -> wrapper
        dict set macros $wrapper $inst
    }
}
if {[dict size $macros] != 18} {
    fail "[dict size $macros] macros instead of 18"
} else {
    pass "18 macros"
}
dict for {wrapper inst} $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$wrapper is [$inst getOrient], not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$wrapper is [$inst getPlacementStatus], not fixed"
    }
}
foreach {wide narrow} {u_work_wide_0 u_work_narrow_0 u_work_wide_1 u_work_narrow_1
                       u_luma_line_wide_0 u_luma_line_narrow_0 u_luma_line_wide_1 u_luma_line_narrow_1
                       u_luma_line_wide_2 u_luma_line_narrow_2 u_luma_line_wide_3 u_luma_line_narrow_3
                       u_chroma_line_wide_0 u_chroma_line_narrow_0 u_chroma_line_wide_1 u_chroma_line_narrow_1
                       u_edge_line_0 u_edge_line_1} {
    if {![dict exists $macros $wide] || ![dict exists $macros $narrow]} {
        fail "$wide or $narrow is missing"
        continue
    }
    set a [[dict get $macros $wide] getBBox]
    set b [[dict get $macros $narrow] getBBox]
    set gap_x [microns [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    set gap_y [microns [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    if {$gap_x > 0.5 || $gap_y > 0.5} {
        fail [format "%s and %s are %.1f um apart" $wide $narrow [expr {max($gap_x, $gap_y)}]]
    }
}
if {$failures == $before} {
    pass "macros R0 or MY, fixed, each beside its partner"
}

# Keep-outs: no row or standard cell within 2 um of a macro
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
dict for {wrapper macro} $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            fail "row [$row getName] lies inside the halo of $wrapper"
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "no row inside a macro halo"
}

# Rows at least 14 um wide
set short 0
foreach row [$block getRows] {
    if {[microns [[$row getBBox] dx]] < 14.0} {
        incr short
    }
}
if {$short > 0} {
    fail "$short rows are shorter than 14 um"
} else {
    pass "every row is at least 14 um wide"
}

# Pin sides
set die [$block getDieArea]
set sides [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [$term getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side none
    }
    if {[string match recon_* $name]} {
        set wanted west
    } elseif {[string match alf_* $name]} {
        set wanted east
    } elseif {[regexp {^(reg_.*|cfg_clk|cfg_rst_n)$} $name]} {
        set wanted north
    } else {
        set wanted south
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side side, not $wanted"
    }
    dict lappend sides $side $name
    if {$wanted eq "north"} {
        dict for {wrapper macro} $macros {
            set m [$macro getBBox]
            if {[$box xMin] < [$m xMax] && [$box xMax] > [$m xMin] && [$m yMax] == [$core yMax]} {
                fail "pin $name lies over $wrapper"
            }
        }
    }
}
dict for {side names} $sides {
    pass "[llength $names] pins on the $side side"
}

# Routing layers M2 to M7 and supply straps up to M7
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$low != [[$tech findLayer M2] getRoutingLevel] || $high != [[$tech findLayer M7] getRoutingLevel]} {
    fail "routing layers are levels $low to $high, not M2 to M7"
} else {
    pass "routing layers M2 to M7"
}
foreach name {M8 M9 V7 V8} {
    if {[$tech findLayer $name] ne "NULL"} {
        fail "the technology still has $name"
    }
}
set top_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set top_supply [expr {max($top_supply, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
if {$top_supply != [[$tech findLayer M7] getRoutingLevel]} {
    fail "the highest supply strap is on level $top_supply, not M7"
} else {
    pass "supply straps reach M7 and no higher"
}
set m7_ohms [[$tech findLayer M7] getResistance]
if {abs($m7_ohms - 0.401) > 0.001} {
    fail [format "M7 sheet resistance in the database is %.4f, not the kit's 0.401 ohm/sq" $m7_ohms]
} else {
    pass [format "M7 sheet resistance %.3f ohm/sq" $m7_ohms]
}

# Scan: every flop a scan flop with its enable on scan_en, but the synchronizer first stages
set sync_first_stage {(_sync|^u_core_reset|^u_cfg_reset)\.stage_q\\?\[0\\?\]}
set plain 0
set first_stages 0
set scan_flops {}
set loose_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        if {[regexp $sync_first_stage [$inst getName]]} {
            incr first_stages
        } else {
            incr plain
        }
    } elseif {[regexp {^SDFH} $master]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            incr loose_enable
        }
    }
}
if {$plain > 0 || [llength $scan_flops] == 0 || $first_stages != 6} {
    fail "$plain plain flops and $first_stages synchronizer first stages beside [llength $scan_flops] scan flops"
} else {
    pass "[llength $scan_flops] scan flops, plain flops only on the 6 synchronizer first stages"
}
if {$loose_enable > 0} {
    fail "$loose_enable scan flops have no scan enable"
}

# Find the flop or port that drives a net, through buffers and inverters
proc scan_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            return [list flop $driver]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list logic $driver]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none ""]
        }
    }
}

# Find the clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                set next [[$driver findITerm $input] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
}

# Chains: trace each one back from scan_out to scan_in
# Each chain must be unbroken, hold one clock domain, and together the chains must hold every scan flop.
set chains [odb::dbIntProperty_find $block scan_chains]
if {$chains eq "NULL" && $stage eq "grid"} {
    skip "scan chains, because they are stitched after placement"
} elseif {$chains eq "NULL"} {
    puts "check_floorplan: note scan chains are not stitched in this database, so chains are not checked"
} else {
    set on_chain [dict create]
    set core_lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        lassign [scan_source [$port getNet]] kind item
        set length 0
        set clocks {}
        set problem ""
        while {$kind eq "flop"} {
            if {[dict exists $on_chain [$item getName]]} {
                set problem "reaches [$item getName] twice"
                break
            }
            dict set on_chain [$item getName] $chain
            incr length
            set clock [clock_port [[$item findITerm CLK] getNet]]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set scan_input [[$item findITerm SI] getNet]
            if {$scan_input eq "NULL"} {
                set problem "has an open SI at [$item getName]"
                break
            }
            lassign [scan_source $scan_input] kind item
        }
        if {$problem eq "" && !($kind eq "port" && $item eq "scan_in\[$chain\]")} {
            set problem "starts at $kind $item instead of scan_in\[$chain\]"
        }
        if {$problem ne ""} {
            fail "chain $chain $problem"
        } elseif {[llength $clocks] != 1} {
            fail "chain $chain mixes clocks $clocks"
        } else {
            pass "chain $chain: $length flops on $clocks"
            if {$clocks eq "clk"} {
                lappend core_lengths $length
            }
        }
    }
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$missing != 0} {
        fail "$missing scan flops are on no chain"
    } else {
        pass "every scan flop is on a chain"
    }
    if {[llength $core_lengths] > 0} {
        set longest [tcl::mathfunc::max {*}$core_lengths]
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        if {$longest - $shortest > 1} {
            fail "clk chains range from $shortest to $longest flops"
        } else {
            pass "clk chains balanced at $shortest to $longest flops"
        }
    }
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures, $checked checks passed, $skipped not judged"
    exit 1
}
puts "check_floorplan: PASS, $checked checks, $skipped not judged"
