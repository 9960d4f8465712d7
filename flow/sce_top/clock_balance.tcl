# ---------------------------------------------------------------------
# clock_balance.tcl  Level the lane clock pins with the top's registers
# ---------------------------------------------------------------------
# The aim for the lane pins is the mean clock arrival at the top's
# registers less the lanes' own latency (TOP_LANE_CLOCK_LATENCY at the
# slow corner, scaled like the register tree at the fast one). Lanes
# that arrive early get delay cells ahead of the trunk's split. Lanes
# that arrive late get delay cells ahead of the register tree's root
# instead, because the trunk cannot be made faster than its wire. Cells
# are added or taken away one at a time while that brings the worse
# corner nearer its aim. The caller sets balance_parasitics. The flow
# sources this inside a procedure, so shared values are global.

set block  [ord::get_db_block]
set db     [ord::get_db]
set pad_master   [$db findMaster BUFx4_ASAP7_75t_L]
set ::lane_latency [expr {double($::env(TOP_LANE_CLOCK_LATENCY))}]

# =====================================================================
# Procedures
# =====================================================================
# Latest arrival of a rising clk_core edge at a pin in one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_balance: no clk_core arrival at [get_full_name $pin]"
    }
    return $late
}

proc lane_arrival {block corner} {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sce_lane"} continue
        set total [expr {$total + [pin_arrival [get_pins [$inst getName]/clk_core] $corner]}]
        incr count
    }
    expr {$total / $count}
}

# Input pins of the register tree's root: every load of the clock port
# but the trunk, behind any delay cells already placed there.
proc tree_roots {block} {
    set net [[$block findBTerm clk_core] getNet]
    set chain [pad_chain $block clock_tree_pad]
    if {[llength $chain]} {
        set net [[[lindex $chain end] findITerm Y] getNet]
    }
    set roots {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {$name eq "clock_trunk_0" || [string match clock_tree_pad_* $name]} continue
        lappend roots $iterm
    }
    return $roots
}

proc tree_arrival {block corner} {
    set iterm [lindex [tree_roots $block] 0]
    pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner
}

# Distance of the lane pins from their aims, worse corner first. The
# register tree moves by the change of arrival at its root.
proc balance_error {block corners parasitics} {
    global top_means tree_starts lane_latency
    estimate_parasitics -$parasitics
    set worst 0.0
    set signed 0.0
    set report {}
    set top_slow [lindex $top_means 0]
    foreach corner $corners top $top_means start $tree_starts {
        set latency [expr {$lane_latency * $top / $top_slow}]
        set aim [expr {$top + [tree_arrival $block $corner] - $start - $latency}]
        set arrival [lane_arrival $block $corner]
        if {abs($arrival - $aim) > $worst} {
            set worst [expr {abs($arrival - $aim)}]
            set signed [expr {$arrival - $aim}]
        }
        lappend report [format "%.0f ps at %s, aim %.0f" $arrival $corner $aim]
    }
    list $worst $signed [join $report ", "]
}

proc pad_chain {block prefix} {
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} {
            lappend pads [list $index $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $pads] {lindex $entry 1}
}

# A delay cell between a net and the given loads, placed beside the
# first load. Returns the cell.
proc insert_pad {block master name input loads} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation [expr {max(0, $x - round(2.0 * $dbu))}] $y
    $pad setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    global_connect
    return $pad
}

proc remove_pad {block pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        set iterm
    }]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $input
    }
}

proc add_trunk_pad {block master} {
    set split [[$block findInst clock_trunk_split] findITerm A]
    set index [llength [pad_chain $block clock_trunk_pad]]
    set pad [insert_pad $block $master clock_trunk_pad_$index [$split getNet] [list $split]]
    assign_ndr -ndr clock_trunk -net [[[$pad findITerm Y] getNet] getName]
}

proc add_tree_pad {block master} {
    set roots [tree_roots $block]
    set index [llength [pad_chain $block clock_tree_pad]]
    insert_pad $block $master clock_tree_pad_$index [[lindex $roots 0] getNet] $roots
}

proc remove_last {block prefix} {
    remove_pad $block [lindex [pad_chain $block $prefix] end]
}

# =====================================================================
# Aims
# =====================================================================
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -$balance_parasitics

set corners $::env(CORNERS)
set ::top_means   [lmap corner $corners {mean_clock_arrival clk_core $corner}]
set ::tree_starts [lmap corner $corners {tree_arrival $block $corner}]

# =====================================================================
# Balance
# =====================================================================
# Late lanes first shed trunk cells, then delay the register tree.
# Early lanes first shed tree cells, then delay the trunk.
lassign [balance_error $block $corners $balance_parasitics] error signed report
for {set moves 0} {$moves < 32} {incr moves} {
    if {$signed > 0} {
        if {[llength [pad_chain $block clock_trunk_pad]]} {
            remove_last $block clock_trunk_pad
            set undo [list add_trunk_pad $block $pad_master]
        } else {
            add_tree_pad $block $pad_master
            set undo [list remove_last $block clock_tree_pad]
        }
    } else {
        if {[llength [pad_chain $block clock_tree_pad]]} {
            remove_last $block clock_tree_pad
            set undo [list add_tree_pad $block $pad_master]
        } else {
            add_trunk_pad $block $pad_master
            set undo [list remove_last $block clock_trunk_pad]
        }
    }
    lassign [balance_error $block $corners $balance_parasitics] moved moved_signed moved_report
    if {$moved >= $error} {
        {*}$undo
        break
    }
    lassign [list $moved $moved_signed $moved_report] error signed report
}
estimate_parasitics -$balance_parasitics

set trunk_pads [llength [pad_chain $block clock_trunk_pad]]
set tree_pads  [llength [pad_chain $block clock_tree_pad]]
utl::info FLW 922 "clock_balance: lane pins at $report, $trunk_pads trunk and $tree_pads tree delay cells"
if {$error > 25.0} {
    utl::warn FLW 923 [format "clock_balance: lane pins up to %.0f ps off their aim" $error]
}
