# ---------------------------------------------------------------------
# clock_tree_check.tcl  Flat clk_core insertion delay and skew
# ---------------------------------------------------------------------
# Sourced by flat_timing.tcl once the flat design, its parasitics and
# the functional constraints are read. Arrivals are taken midway between
# early and late, so that the 5% derates cancel.

set insertion_limit 595.0
set skew_limit      100.0
set clock [get_clocks clk_core]

# =====================================================================
# Sinks
# =====================================================================
# Register clock pins only: the SRAMs are reported apart, and clock
# gates drive the tree rather than end it.
set registers {}
set macros {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        lappend macros $pin
    } elseif {![string match ICG* [$master getName]]} {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    unread "clk_core reaches no register"
}

# =====================================================================
# Arrivals
# =====================================================================
set arrivals {}
foreach pin $registers {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9} {
        unread "no clk_core arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

# =====================================================================
# Report
# =====================================================================
say "clk_core arrival at $corner, pin to register clock pin (ps)"
say [format "  %-10s %6s %8s %8s %8s %8s" level sinks min mean max spread]

# One row for the top's own registers and one for each lane
set groups [dict create top {}]
foreach lane [get_cells -filter "ref_name =~ sce_lane*" *] {
    dict set groups [get_full_name $lane] {}
}
foreach entry $arrivals {
    set level [lindex [split [lindex $entry 1] /] 0]
    if {![dict exists $groups $level]} {
        set level top
    }
    dict lappend groups $level [lindex $entry 0]
}
dict for {level times} $groups {
    if {![llength $times]} {
        unread "clk_core reaches no register in $level"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $level [llength $times] $low \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

set macro_times {}
foreach pin $macros {
    lappend macro_times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
if {[llength $macro_times]} {
    say [format "  %-10s %6d %8.1f %8s %8.1f   (not judged)" SRAMs [llength $macro_times] \
        [tcl::mathfunc::min {*}$macro_times] "" [tcl::mathfunc::max {*}$macro_times]]
}

say [format "  earliest %8.1f  %s" $earliest $earliest_pin]
say [format "  latest   %8.1f  %s" $latest $latest_pin]
say [format "%-18s %8.1f ps  limit %5.1f  %s" "insertion delay" $latest $insertion_limit \
    [expr {$latest <= $insertion_limit ? "pass" : "FAIL"}]]
say [format "%-18s %8.1f ps  limit %5.1f  %s" "skew" $skew $skew_limit \
    [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]]

if {$latest > $insertion_limit || $skew > $skew_limit} {
    set failed 1
}
