# ---------------------------------------------------------------------
# floorplan.tcl  Top lane rows, standard-cell regions and pins
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set west_width [expr {double($::env(TOP_WEST_WIDTH))}]
set lane_pitch [expr {double($::env(TOP_LANE_PITCH))}]
set lower_y    [expr {double($::env(TOP_LOWER_ROW_Y))}]
set upper_y    [expr {double($::env(TOP_UPPER_ROW_Y))}]
set halo       [expr {double($::env(TOP_ROW_HALO))}]

# =====================================================================
# Lanes
# =====================================================================
# Lanes 0 to 3 form the lower row in R0 with their pins on the north
# edge, lanes 4 to 7 the upper row in MX with their pins on the south
# edge, so every lane faces the spine. Each lane keeps its dispatch pins
# on its west half and its egress pins on its east half, which puts the
# dispatch bus and the egress wires in the same order in both rows.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_lane"} {
        if {![regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
            error "floorplan: no lane index in [$inst getName]"
        }
        dict set lanes $index $inst
    }
}
if {[dict size $lanes] != 8} {
    error "floorplan: found [dict size $lanes] lanes, expected 8"
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

dict for {index inst} $lanes {
    set column [expr {$index % 4}]
    set x [expr {$west_width + $column * $lane_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

set lanes_east [expr {$west_width + 3 * $lane_pitch + $lane_width}]
set spine_low  [expr {$lower_y + $lane_height}]
set spine_high $upper_y

# =====================================================================
# Standard-cell rows
# =====================================================================
# Cells go only into the west region (full height) and the spine. The
# channels and the margins round the lanes get no rows, since rows that
# short get no tap cells.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set west_end   [expr {floor(($west_width - $halo) / $site_width) * $site_width}]
set spine_end  [expr {floor($lanes_east / $site_width) * $site_width}]

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set bottom [expr {double($y) / $dbu}]
    set top    [expr {$bottom + double([[$row getSite] getHeight]) / $dbu}]
    set end $west_end
    if {$bottom >= $spine_low + $halo && $top <= $spine_high - $halo} {
        set end $spine_end
    }
    lappend rows [list [$row getName] [$row getSite] [$row getOrient] $y $end]
    odb::dbRow_destroy $row
}

foreach entry $rows {
    lassign $entry name site orient y end
    set sites [expr {int(round($end / $site_width))}]
    odb::dbRow_create $block $name $site 0 $y $orient HORIZONTAL $sites [$site getWidth]
}

# =====================================================================
# Pins
# =====================================================================
# The NoC ports and the test ports lie on the west edge, M4 and M6 in
# turn, ingress to the north, egress to the south and the slower pins
# between them. Egress pins go slot by slot, each slot's data, keep and
# user bits together, as the merge builds them.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

proc place_west {names y_low y_high} {
    set pin_length  0.300
    set track_pitch {M4 0.048 M6 0.064}
    set track_start {M4 0.012 M6 0.016}
    set pin_width   {M4 0.024 M6 0.032}
    set step [expr {($y_high - $y_low) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        set pitch [dict get $track_pitch $layer]
        set start [dict get $track_start $layer]
        set y [expr {$y_high - $index * $step}]
        set y [expr {$start + round(($y - $start) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {$pin_length / 2}] $y] \
            -pin_size [list $pin_length [dict get $pin_width $layer]]
        incr index
    }
}

set ingress [port_names {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata[*]}]
set control [port_names {clk_noc rst_noc_n rst_core_n scan_en test_mode scan_in[*] scan_out[*]}]
set egress  [port_names {m_axis_tvalid m_axis_tready m_axis_tlast}]
for {set slot 0} {$slot < 8} {incr slot} {
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend egress "m_axis_tdata\[[expr {128 * $slot + $bit}]\]"
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend egress "m_axis_tkeep\[[expr {16 * $slot + $bit}]\]"
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend egress "m_axis_tuser\[[expr {3 * $slot + $bit}]\]"
    }
}

# Spans in proportion to the pin counts, 1 um apart
set low   $lower_y
set high  [expr {$die_height - $lower_y}]
set total [expr {[llength $ingress] + [llength $control] + [llength $egress]}]
set span  [expr {$high - $low - 2.0}]
set ingress_low [expr {$high - $span * [llength $ingress] / $total}]
set control_low [expr {$ingress_low - 1.0 - $span * [llength $control] / $total}]

place_west $ingress $ingress_low $high
place_west $control $control_low [expr {$ingress_low - 1.0}]
place_west $egress  $low [expr {$control_low - 1.0}]

# The core clock enters at the southwest corner on M7, where the clock
# trunk starts north through the west region.
set clock_x [expr {0.016 + round((2.0 - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk_core -layer M7 -location [list $clock_x 0.150] -pin_size {0.032 0.300}
