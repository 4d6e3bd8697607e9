# Floorplan

source [file join [file dirname [info script]] stage_setup.tcl]
read_db [file join $build synth.odb]

# Swap in scan flops before sizing, so that the outline counts them
source [file join $project flow scan_swap.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Find each SRAM by its wrapper's instance name
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}

set wide_master [$db findMaster fakeram7_256x256]
set narrow_master [$db findMaster fakeram_256x64]
set wide_width [expr {[$wide_master getWidth] / double($micron)}]
set wall_depth [expr {[$wide_master getHeight] / double($micron)}]
set narrow_width [expr {[$narrow_master getWidth] / double($micron)}]
set narrow_height [expr {[$narrow_master getHeight] / double($micron)}]
set pair_width [expr {$wide_width + $narrow_width}]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %.0f um2 of standard cells, %d macros of %.0f um2" $cell_area $macro_count $macro_area]
if {$macro_count != 18} {
    error "floorplan: expected 18 macros, found $macro_count"
}

# Size the core at 52% with a 1.6:1 outline
# Taps are estimated from a 25 um pitch over every row and corrected in the report after insertion.
set utilization 0.52
set aspect 1.6
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
    set tap_estimate [expr {($core_height / $row_height) * (ceil($core_width / 25.0) + 2) * $tap_area}]
}

# Hold the walls to their minimum widths
# The north wall needs four pairs, four pin channels and the register-port span. The south wall needs four
# pairs, the edge-record column and five channels.
set channel_min 18.0
set port_span_min 40.0
set band_min 36.0
set north_min [expr {4 * $pair_width + 4 * $channel_min + $port_span_min}]
set south_min [expr {4 * $pair_width + $narrow_width + 5 * $channel_min}]
set core_width [expr {max($core_width, $north_min, $south_min)}]
set core_height [expr {max($core_width / $aspect, 2 * $wall_depth + $band_min)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: core %.3f x %.3f um (%.2f:1)" $core_width $core_height [expr {$core_width / $core_height}]]

# Create the die with a margin for the pins
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set north_wall_bottom [expr {$core_top - $wall_depth}]
set south_wall_top [expr {$core_bottom + $wall_depth}]

# Place one macro at its corner on a common site, track and row grid
# Corners go exactly on 0.432 um in x (sites and M5 tracks) and 0.048 um in y (M4 tracks), which keeps
# every M4 pin on a track. place_macro's own snapping moves mirrored macros onto their neighbours.
set grid_x 0.432
set grid_y 0.048
# Corners move east and, on the north wall, down, so that no macro leaves the core.
proc put_macro {wrapper x y orientation} {
    global grid_x grid_y core_height core_bottom
    set x [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
    if {$y > $core_bottom + $core_height / 2} {
        set y [expr {floor($y / $grid_y + 1e-6) * $grid_y}]
    } else {
        set y [expr {ceil($y / $grid_y - 1e-6) * $grid_y}]
    }
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "floorplan: %-24s %-3s at %.3f %.3f" $wrapper $orientation \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    return [expr {[$box xMax] / double($micron)}]
}

# North wall, luma line buffer
# Pairs are mirrored about a shared channel, so the two wide macros face one channel and the narrow
# macros face the outer ones. The narrow macros sit against the die edge, so the space below them
# widens the channel mouth. The middle span carries the register-port pins.
set north_free [expr {$core_width - 4 * $pair_width}]
set north_channel [expr {max($channel_min, ($north_free - $port_span_min) / 4.0)}]
set port_span [expr {$north_free - 4 * $north_channel}]
set narrow_top [expr {$core_top - $narrow_height}]

set x [expr {$core_left + $north_channel}]
set right [put_macro u_luma_line_narrow_0 $x $narrow_top R0]
put_macro u_luma_line_wide_0 $right $north_wall_bottom MY
set x [expr {$x + $pair_width + $north_channel}]
set right [put_macro u_luma_line_wide_1 $x $north_wall_bottom R0]
set port_span_left [put_macro u_luma_line_narrow_1 $right $narrow_top MY]
set x [expr {$x + $pair_width + $port_span}]
set port_span_right $x
set right [put_macro u_luma_line_narrow_2 $x $narrow_top R0]
put_macro u_luma_line_wide_2 $right $north_wall_bottom MY
set x [expr {$x + $pair_width + $north_channel}]
set right [put_macro u_luma_line_wide_3 $x $north_wall_bottom R0]
put_macro u_luma_line_narrow_3 $right $narrow_top MY

# South wall, chroma line buffer at the ends and working buffer in the middle
# The working-buffer wide macros face the middle channel, under the HTDF and staging logic. The two
# edge-record macros are stacked in one column at the east end and share the last channel.
set south_channel [expr {($core_width - 4 * $pair_width - $narrow_width) / 5.0}]

set x [expr {$core_left + $south_channel}]
set right [put_macro u_chroma_line_narrow_0 $x $core_bottom R0]
put_macro u_chroma_line_wide_0 $right $core_bottom MY
set x [expr {$x + $pair_width + $south_channel}]
set right [put_macro u_work_narrow_0 $x $core_bottom R0]
set middle_left [put_macro u_work_wide_0 $right $core_bottom MY]
set x [expr {$x + $pair_width + $south_channel}]
set middle_right [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
set right [put_macro u_work_wide_1 $x $core_bottom R0]
put_macro u_work_narrow_1 $right $core_bottom MY
set x [expr {$x + $pair_width + $south_channel}]
set right [put_macro u_chroma_line_wide_1 $x $core_bottom R0]
put_macro u_chroma_line_narrow_1 $right $core_bottom MY
set x [expr {floor(($core_right - $narrow_width) / $grid_x) * $grid_x}]
put_macro u_edge_line_0 $x $core_bottom R0
put_macro u_edge_line_1 $x [expr {$core_bottom + $narrow_height}] R0
puts [format "floorplan: channels %.2f um north, %.2f um south, register-port span %.2f um" \
    $north_channel $south_channel $port_span]

# Cut rows under halos and drop short rows, then insert taps
# Rows narrower than 14 um beside a macro get no tap within reach and only scatter cells, so they are removed.
set halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 14

# Keep the channel mouths free for the macro buses
# Each mouth is the 10 um of a channel next to the central band.
set mouth_depth 10.0
set north_mouth [list $north_wall_bottom [expr {$north_wall_bottom + $mouth_depth}]]
set south_mouth [list [expr {$south_wall_top - $mouth_depth}] $south_wall_top]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set wall [expr {[$box yMin] / double($micron) > $core_height / 2 ? "north" : "south"}]
    lappend edges [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] $wall]
}
set channels {}
foreach wall {north south} {
    set left $core_left
    foreach edge [lsort -real -index 0 $edges] {
        lassign $edge edge_left edge_right edge_wall
        if {$edge_wall ne $wall} continue
        if {$edge_left - $left > 1.0} {
            lappend channels [list $wall $left $edge_left]
        }
        set left [expr {max($left, $edge_right)}]
    }
    if {$core_right - $left > 1.0} {
        lappend channels [list $wall $left $core_right]
    }
}
foreach channel $channels {
    lassign $channel wall left right
    lassign [set ${wall}_mouth] bottom top
    set blockage [odb::dbBlockage_create $block [expr {round(($left + $halo) * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round(($right - $halo) * $micron)}] [expr {round($top * $micron)}]]
    $blockage setSoft
    puts [format "floorplan: soft blockage at the %s mouth %.2f-%.2f um" $wall $left $right]
}

# Constrain the pins to their edges
# The link pins stay within the central band, the register port within the north span, and clock, reset and
# test pins over the south middle channel.
set recon_pins {}
set alf_pins {}
set register_pins {cfg_clk cfg_rst_n}
set test_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match recon_* $name]} {
        lappend recon_pins $name
    } elseif {[string match alf_* $name]} {
        lappend alf_pins $name
    } elseif {[string match reg_* $name]} {
        lappend register_pins $name
    } elseif {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} $name]} {
        lappend test_pins $name
    }
}
set band [format %.3f-%.3f $south_wall_top $north_wall_bottom]
set_io_pin_constraint -pin_names $recon_pins -region left:$band
set_io_pin_constraint -pin_names $alf_pins -region right:$band
set_io_pin_constraint -pin_names $register_pins -region top:[format %.3f-%.3f $port_span_left $port_span_right]
set_io_pin_constraint -pin_names $test_pins -region bottom:[format %.3f-%.3f $middle_left $middle_right]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Report the outline
set tap_area 0.0
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}
set actual [expr {100.0 * ($std_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2, core %.0f um2)" \
    $actual $std_area $tap_area $macro_area [expr {$core_width * $core_height}]]

# Record the routing layers and the starting utilization for later stages and the floorplan check
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]
$block setMinLayerForClock [[$tech findLayer M4] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer M7] getRoutingLevel]
odb::dbDoubleProperty_create $block start_utilization_pct $actual

# Write the stage
source [file join $platform setRC.tcl]
write_db [file join $build floorplan.odb]
