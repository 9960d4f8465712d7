# ---------------------------------------------------------------------
# placement_report.tcl  Slack, utilization and density of a placement
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)

# After the tree, clocks are propagated and port budgets follow it
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(BLOCK_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc area_um2 {box dbu} {
    expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}
}

# =====================================================================
# Timing at the slow corner
# =====================================================================
set corner [lindex $::env(CORNERS) 0]
puts $report "Timing at corner $corner, placement parasitics"
puts $report [format "  %-20s %10.1f ps" WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "  %-20s %10.1f ps" TNS [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "  %-20s %10.1f ps" "worst hold" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report ""

puts $report "Worst setup paths"
puts $report [format "  %9s  %6s  %-45s %s" slack levels start end]
foreach path [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} continue
        set cell [get_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    set levels [expr {max(0, [llength $cells] - 2)}]
    puts $report [format "  %9.1f  %6d  %-45s %s" \
        [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""

# =====================================================================
# Utilization
# =====================================================================
set core [$block getCoreArea]
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $box $dbu]}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
}
set free_area [expr {[area_um2 $core $dbu] - $macro_area}]
puts $report "Utilization"
puts $report [format "  %-20s %10.1f um2" "core" [area_um2 $core $dbu]]
puts $report [format "  %-20s %10.1f um2" "macros" $macro_area]
puts $report [format "  %-20s %10.1f um2" "standard cells" $cell_area]
puts $report [format "  %-20s %10.1f %%" "utilization" [expr {100 * $cell_area / $free_area}]]
puts $report ""

# =====================================================================
# Density by region
# =====================================================================
# Area of cells whose centre lies in the region, over the row area in it.
source $::env(REGIONS)
puts $report "Density by region"
puts $report [format "  %-14s %10s %10s %8s" region "rows um2" "cells um2" density]
foreach {name box} $regions {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dx [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
        set dy [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + double($dx) * $dy / $dbu / $dbu}]
        }
    }
    set used 0.0
    foreach cell $cells {
        lassign $cell x y area
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + $area}]
        }
    }
    set density [expr {$row_area > 0 ? 100 * $used / $row_area : 0}]
    puts $report [format "  %-14s %10.1f %10.1f %7.1f%%" $name $row_area $used $density]
}
close $report
puts [exec cat $::env(REPORT)]
