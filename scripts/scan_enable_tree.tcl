# ---------------------------------------------------------------------
# scan_enable_tree.tcl  Arrival, depth and fanout of the scan_en tree
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "scan_enable_tree: one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(LAYOUT_ODB)

# =====================================================================
# Constraints and parasitics
# =====================================================================
# TREE_SDC may list several files, read in order. A constant scan_en
# stops every transition on its tree, so it is freed here whatever the
# files say.
set ::clock_tree_built 1
foreach sdc $::env(TREE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_spef -corner $corner $::env(LAYOUT_SPEF)

# Liberty's max_transition on every ASAP7 cell, which sign-off checks
set slew_limit 320.0

# =====================================================================
# Tree
# =====================================================================
# From the port's net through every buffer, inverter and delay cell.
# Any other input pin on the way ends the tree and is a sink.
set block [ord::get_db_block]
set root [$block findNet scan_en]
if {$root eq "NULL"} {
    error "scan_enable_tree: no net scan_en in [$block getName]"
}

set sinks {}
set tree_pins {}
set buffers 0
set widest 0
set widest_net ""
set todo [list [list $root 0]]
set seen [dict create]
while {[llength $todo]} {
    lassign [lindex $todo 0] net level
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend tree_pins $name
            continue
        }
        if {![$iterm isInputSignal]} continue
        incr loads
        lappend tree_pins $name
        set cell [$master getName]
        if {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [list [$out getNet] [expr {$level + 1}]]
                }
            }
            continue
        }
        if {[$master isBlock]} {
            set kind "lane pin"
        } elseif {[string match ICG* $cell]} {
            set kind "clock gate"
        } elseif {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SE"} {
            set kind "scan enable"
        } else {
            set kind "other"
        }
        lappend sinks [list $name $kind $level]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
            lappend sinks [list [$bterm getName] "port" $level]
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
if {![llength $sinks]} {
    error "scan_enable_tree: no path from scan_en, its net reaches no pin"
}

# =====================================================================
# Arrivals and slews
# =====================================================================
# Counted from the arrival at the port, so that the input delay and the
# clock latency that it refers to drop out. The delay of the port's
# driving cell counts into the tree.
set origin [get_property [get_ports scan_en] arrival_max]
if {$origin eq "" || abs($origin) > 1e9} {
    error "scan_enable_tree: no arrival at the scan_en port"
}

set rows {}
set unreached {}
foreach sink $sinks {
    lassign $sink name kind level
    if {$kind eq "port"} {
        set pin [get_ports $name]
    } else {
        set pin [get_pins $name]
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || abs($arrival) > 1e9} {
        lappend unreached $name
        continue
    }
    lappend rows [list [expr {$arrival - $origin}] $name $kind $level]
}
if {[llength $unreached]} {
    error "scan_enable_tree: no path from scan_en to [llength $unreached] of [llength $sinks] sinks,\
        first [lindex $unreached 0]"
}
set rows [lsort -real -decreasing -index 0 $rows]

set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach name [lsort -unique $tree_pins] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq ""} continue
    if {$slew > $slew_limit} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
    }
}

# =====================================================================
# Slack from scan_en
# =====================================================================
set period [get_property [lindex [all_clocks] 0] period]
set slacks {}
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay] 0]
    if {$path eq ""} {
        error "scan_enable_tree: no timed $check path from scan_en"
    }
    lappend slacks $check [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# =====================================================================
# Report
# =====================================================================
set report [open $::env(REPORT) w]
proc say {text} {
    global report
    puts $report [string map {\\ ""} $text]
}

say "scan_en tree of [$block getName] at corner $corner, from the scan_en port (ps)"
say "Layout $::env(LAYOUT_ODB)"
say "Parasitics $::env(LAYOUT_SPEF)"
say ""
say [format "  %-12s %6s %7s %9s  %s" sink count depth latest "latest pin"]
foreach kind {"scan enable" "clock gate" "lane pin" "port" "other"} {
    set mine [lsearch -all -inline -exact -index 2 $rows $kind]
    if {![llength $mine]} continue
    set depths [lmap row $mine { lindex $row 3 }]
    lassign [lindex $mine 0] latest name
    say [format "  %-12s %6d %7s %9.1f  %s" $kind [llength $mine] \
        "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" $latest $name]
}
say ""

set depths [lmap row $rows { lindex $row 3 }]
set gated [lsearch -all -inline -regexp -index 2 $rows {^(scan enable|clock gate)$}]
say [format "  %-34s %d" "sinks" [llength $rows]]
say [format "  %-34s %d" "buffers and inverters" $buffers]
say [format "  %-34s %d" "nets" [dict size $seen]]
say [format "  %-34s %d (%s)" "widest net, loads" $widest $widest_net]
say [format "  %-34s %d" "depth, buffer levels" [tcl::mathfunc::max {*}$depths]]
if {[llength $gated]} {
    say [format "  %-34s %.1f ps at %s" "latest at a scan flop or gate" {*}[lrange [lindex $gated 0] 0 1]]
}
say [format "  %-34s %.1f ps at %s" "latest at any sink" {*}[lrange [lindex $rows 0] 0 1]]
say [format "  %-34s %.1f ps at %s" "worst slew on the tree" $worst_slew $worst_slew_pin]
say [format "  %-34s %d (limit %.0f ps)" "tree pins over the slew limit" $over $slew_limit]
lassign $slacks - setup setup_end - hold hold_end
say [format "  %-34s %.1f ps (%.1f%% of %.0f ps) at %s" "setup slack from scan_en" \
    $setup [expr {100.0 * $setup / $period}] $period $setup_end]
say [format "  %-34s %.1f ps at %s" "hold slack from scan_en" $hold $hold_end]
close $report
puts [exec cat $::env(REPORT)]
