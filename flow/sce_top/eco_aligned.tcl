# ---------------------------------------------------------------------
# eco_aligned.tcl  Top re-timed with the aligned lane's views
# ---------------------------------------------------------------------
# The top's RTL is the same in both revisions, so its ECO is the base's
# routed top (5_3_base.odb) timed with the aligned lane's views, which
# the flow's settings name. Only timing misses that the new views cause
# are repaired, with every net but those at the lanes' pins held. The
# base top is signed off at the flow's own slack, which may lie below 0
# where sign-off's extraction reads it above, so the stage repairs only
# where the new views read worse than the base's views did.
#
# ECO_REPORT       file for the slacks and counts
# ECO_MEASURE      if set, only the slacks are written, to ECO_REPORT
# ECO_BASE_SLACKS  the slacks that the stage wrote with the base's views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_base.odb 5_3_base.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
if {![env_var_exists_and_non_empty ECO_REPORT]} {
    error "eco_aligned: ECO_REPORT is not set"
}
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts $report "Base top timed with a lane's views (flow/sce_top/eco_aligned.tcl)"
puts $report ""

# =====================================================================
# Timing with the new views
# =====================================================================
proc eco_extract {} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

proc eco_slacks {label} {
    global report
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts $report [format "%-34s setup %8.1f ps   hold %8.1f ps" $label [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    return [list $setup $hold]
}

eco_extract
if {[env_var_exists_and_non_empty ECO_MEASURE]} {
    lassign [eco_slacks "With the base lane's views"] setup hold
    puts $report "slacks $setup $hold"
    close $report
    puts [exec cat $::env(ECO_REPORT)]
    exit
}
lassign [eco_slacks "With the aligned lane's views"] setup hold

# One picosecond in hand for the extraction's rounding
if {![env_var_exists_and_non_empty ECO_BASE_SLACKS]} {
    error "eco_aligned: ECO_BASE_SLACKS is not set"
}
set handle [open $::env(ECO_BASE_SLACKS)]
if {![regexp -line {^slacks (\S+) (\S+)$} [read $handle] -> base_setup base_hold]} {
    error "eco_aligned: no slacks in $::env(ECO_BASE_SLACKS)"
}
close $handle
set setup_floor [expr {min(0.0, $base_setup) - 1e-12}]
set hold_floor [expr {min(0.0, $base_hold) - 1e-12}]
puts $report [format "%-34s setup %8.1f ps   hold %8.1f ps" "With the base lane's views" \
    [expr {$base_setup * 1e12}] [expr {$base_hold * 1e12}]]

set cells_before [llength [$block getInsts]]
if {$setup < $setup_floor || $hold < $hold_floor} {
    # Only the nets at the lanes' pins may take repairs
    set held {}
    foreach net [$block getNets] {
        set open 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock]} {
                set open 1
            }
        }
        if {$open || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    remove_fillers
    global_route -start_incremental
    repair_timing_helper
    foreach net $held {
        $net setDoNotTouch 0
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    eco_extract
    eco_slacks "After repair"
}
puts $report [format "%-34s %d" "Cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
close $report
puts [exec cat $::env(ECO_REPORT)]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
