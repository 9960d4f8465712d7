# ---------------------------------------------------------------------
# clock_report.tcl  Clock arrival and skew at each corner
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(LAYOUT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
set clock [get_clocks clk_core]
set head "([get_name $clock] ^) r "

# Latency of the rising edge at a pin, midway between early and late
proc arrival {pin scene head} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [list $early $late]
}

# =====================================================================
# Sinks
# =====================================================================
set registers {}
set macros {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]

# =====================================================================
# Arrivals by corner
# =====================================================================
puts $report "Clock arrival of clk_core (rising edge, mean of early and late, ps)"
puts $report [format "  %-6s %-10s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {kind pins} [list registers $registers macros $macros "gate pins" $gates] {
        set times {}
        foreach pin $pins {
            set pair [arrival $pin $corner $head]
            if {$pair ne ""} {
                lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
            }
        }
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "  %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
            $corner $kind [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}
puts $report ""

# =====================================================================
# Skew and latest clock path
# =====================================================================
with_output_to_variable text {report_clock_skew -setup -digits 1}
puts $report $text
with_output_to_variable text {report_clock_skew -hold -digits 1}
puts $report $text

set scene [lindex [sta::scenes] 0]
set latest ""
set latest_time -1e9
foreach pin $registers {
    set pair [arrival $pin [$scene name] $head]
    if {$pair ne "" && [lindex $pair 1] > $latest_time} {
        set latest_time [lindex $pair 1]
        set latest $pin
    }
}
if {$latest ne ""} {
    set data [get_pins -of_objects [$latest instance] -filter "direction == input && name != CLK && name != SE && name != SI"]
    puts $report "Clock path to the latest register, [get_full_name $latest]"
    with_output_to_variable text {report_checks -path_delay max -scene [$scene name] -to [lindex $data 0] -format full_clock_expanded -digits 1}
    puts $report $text
}
close $report
puts [exec cat $::env(REPORT)]
