# ---------------------------------------------------------------------
# report.tcl  Top slack by clock, cell count and utilization
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)

# Behind the clock tree the port budgets follow the built tree
set propagated [expr {[info exists ::env(CLOCKS_BUILT)] && $::env(CLOCKS_BUILT)}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(BLOCK_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
if {$parasitics eq "extracted"} {
    # Timing sees extracted wires only once they are read back as SPEF
    set spef [file rootname $::env(REPORT)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc area_um2 {box dbu} {
    expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}
}

# =====================================================================
# Slack by path group at the slow corner
# =====================================================================
# Path groups are the capture clocks, and "path delay" holds the bounded
# crossings and reset paths. Slacks come in the SDC unit (ps).
lassign $::env(CORNERS) corner fast
set clocks [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
puts $report "Setup slack at corner $corner, $parasitics parasitics, $clocks"
puts $report [format "  %-14s %10s %12s %10s" group "WNS ps" "TNS ps" failing]
foreach group {clk_core clk_noc {path delay} asynchronous {gated clock}} {
    set paths [find_timing_paths -path_delay max -path_group [list $group] -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst_path [find_timing_paths -path_delay max -path_group [list $group] -corner $corner]
    set worst [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : 0.0}]
    puts $report [format "  %-14s %10.1f %12.1f %10d" $group $worst $total [llength $paths]]
}
set holds [find_timing_paths -path_delay min -corner $fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set worst_path [find_timing_paths -path_delay min -corner $fast]
set worst_hold [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : 0.0}]
puts $report [format "  %-14s %10.1f %12s %10d" "hold at $fast" $worst_hold "" [llength $holds]]
puts $report ""

puts $report "Worst setup paths"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "  %9.1f  %-55s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""

# =====================================================================
# Clock latency and skew
# =====================================================================
# Lane clock pins count as registers here, since the lane views carry
# the lanes' own tree in their arcs.
if {$propagated} {
    foreach scene $::env(CORNERS) {
        puts $report "Clock latency at $scene, derates included"
        with_output_to_variable text {report_clock_latency -scenes $scene -digits 1}
        puts $report $text
    }
}

# =====================================================================
# Cells and utilization
# =====================================================================
# Cells count without the lanes, taps and fill. Utilization is the
# standard-cell area over the rows, which lie only in the west region
# and the spine, and over the core less the lanes.
set cells 0
set cell_area 0.0
set lane_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set lane_area [expr {$lane_area + [area_um2 [$inst getBBox] $dbu]}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area_um2 [$row getBBox] $dbu]}]
}
set core_area [area_um2 [$block getCoreArea] $dbu]

puts $report "Cells and utilization"
puts $report [format "  %-28s %10d" "cells without lanes" $cells]
puts $report [format "  %-28s %10d" "flops" $flops]
puts $report [format "  %-28s %10.1f um2" "standard-cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "row area" $row_area]
puts $report [format "  %-28s %10.1f um2" "core less lanes" [expr {$core_area - $lane_area}]]
puts $report [format "  %-28s %10.1f %%" "utilization of the rows" [expr {100 * $cell_area / $row_area}]]
puts $report [format "  %-28s %10.1f %%" "utilization of the core" [expr {100 * $cell_area / ($core_area - $lane_area)}]]
close $report
puts [exec cat $::env(REPORT)]
