# ---------------------------------------------------------------------
# final_report.tcl  Slack, area and checks of the final layout
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
# The flow's extraction of the final layout, read for each corner
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(LAYOUT_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# =====================================================================
# Timing by corner
# =====================================================================
puts $report "Timing with extracted parasitics, flow constraints (ps)"
puts $report [format "  %-6s %9s %11s %9s %11s %9s" corner WNS TNS hold "hold TNS" "hold ends"]

# Worst slack, sum of the negative ones and their count, by endpoint
proc slack_summary {delay scene} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    set path [lindex [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1] 0]
    if {$path ne ""} {
        set worst [get_property $path slack]
    }
    list $worst $total $failing
}

foreach scene [sta::scenes] {
    set name [$scene name]
    lassign [slack_summary max $name] setup total -
    lassign [slack_summary min $name] hold hold_total failing
    puts $report [format "  %-6s %9.1f %11.1f %9.1f %11.1f %9d" $name $setup $total $hold $hold_total $failing]
}
puts $report ""

# =====================================================================
# Area
# =====================================================================
set counts [dict create logic 0 tap 0 fill 0 macro 0]
set areas  [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core getDX]) * [$core getDY] / $dbu / $dbu}]
set die [$block getDieArea]
puts $report "Area"
puts $report [format "  %-22s %8.3f x %.3f um" die [expr {[$die getDX] / double($dbu)}] [expr {[$die getDY] / double($dbu)}]]
puts $report [format "  %-22s %8.1f um2" core $core_area]
foreach kind {logic tap fill macro} {
    puts $report [format "  %-22s %8.1f um2 %8d cells" $kind [dict get $areas $kind] [dict get $counts $kind]]
}
set free [expr {$core_area - [dict get $areas macro]}]
puts $report [format "  %-22s %8.1f %%" "utilization" [expr {100 * [dict get $areas logic] / $free}]]
puts $report [format "  %-22s %8.1f %%" "with taps and macros" \
    [expr {100 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
puts $report ""

# =====================================================================
# Checks
# =====================================================================
puts $report "Checks"
with_output_to_variable text {check_placement -verbose}
set placement [expr {[regexp -all -line {^\[ERROR|violation} $text]}]
puts $report [format "  %-22s %s" placement [expr {$placement ? "$placement faults" : "clean"}]]

with_output_to_variable text {check_antennas}
set antennas 0
regexp {Found (\d+) net violations} $text -> antennas
puts $report [format "  %-22s %s net violations" antennas $antennas]

set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts $report [format "  %-22s %d" "router violations" $markers]
} else {
    puts $report [format "  %-22s %s" "router violations" "no report"]
}
close $report
puts [exec cat $::env(REPORT)]
