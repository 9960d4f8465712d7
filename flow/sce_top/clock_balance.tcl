# ---------------------------------------------------------------------
# clock_balance.tcl  Level the lane clock pins with the top's registers
# ---------------------------------------------------------------------
# Delay cells ahead of the trunk's split move all eight lane pins
# together. Cells are added or taken away, one at a time, while that
# brings the worse of the slow and fast corners nearer its aim. The aim
# is the mean clock arrival at the top's registers less the lanes' own
# latency (TOP_LANE_CLOCK_LATENCY, at the slow corner, scaled like the
# register tree at the fast one). The caller has set the parasitics in
# balance_parasitics (placement or global_routing).

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set pad_master   [$db findMaster BUFx4_ASAP7_75t_L]
set lane_latency [expr {double($::env(TOP_LANE_CLOCK_LATENCY))}]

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

# Worst distance of the lane pins from their aim over both corners
proc balance_error {block corners aims parasitics} {
    estimate_parasitics -$parasitics
    set worst 0.0
    set report {}
    foreach corner $corners aim $aims {
        set arrival [lane_arrival $block $corner]
        set worst [expr {max($worst, abs($arrival - $aim))}]
        lappend report [format "%.0f ps at %s, aim %.0f" $arrival $corner $aim]
    }
    list $worst [join $report ", "]
}

proc pad_chain {block} {
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_trunk_pad_(\d+)$} [$inst getName] -> index]} {
            lappend pads [list $index $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $pads] {lindex $entry 1}
}

proc add_pad {block master} {
    set dbu [$block getDbUnitsPerMicron]
    set split [$block findInst clock_trunk_split]
    set input [[$split findITerm A] getNet]
    set index [llength [pad_chain $block]]
    lassign [$split getLocation] x y
    set pad [odb::dbInst_create $block $master clock_trunk_pad_$index]
    $pad setLocation [expr {$x - round((2.0 + 0.5 * $index) * $dbu)}] $y
    $pad setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_trunk_pad_${index}_clock]
    $output setSigType CLOCK
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $output
    [$split findITerm A] disconnect
    [$split findITerm A] connect $output
    assign_ndr -ndr clock_trunk -net [$output getName]
    global_connect
}

proc remove_pad {block} {
    set pad [lindex [pad_chain $block] end]
    set split [$block findInst clock_trunk_split]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    [$split findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    [$split findITerm A] connect $input
}

# =====================================================================
# Aims
# =====================================================================
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -$balance_parasitics

set corners $::env(CORNERS)
set top_slow [mean_clock_arrival clk_core [lindex $corners 0]]
set aims {}
foreach corner $corners {
    set top [mean_clock_arrival clk_core $corner]
    lappend aims [expr {$top - $lane_latency * $top / $top_slow}]
}

# =====================================================================
# Balance
# =====================================================================
lassign [balance_error $block $corners $aims $balance_parasitics] error report
set moves 0
while {$moves < 24} {
    add_pad $block $pad_master
    lassign [balance_error $block $corners $aims $balance_parasitics] added added_report
    if {$added < $error} {
        lassign [list $added $added_report] error report
        incr moves
        continue
    }
    remove_pad $block
    if {![llength [pad_chain $block]]} break
    remove_pad $block
    lassign [balance_error $block $corners $aims $balance_parasitics] removed removed_report
    if {$removed < $error} {
        lassign [list $removed $removed_report] error report
        incr moves
        continue
    }
    add_pad $block $pad_master
    break
}
estimate_parasitics -$balance_parasitics

utl::info FLW 922 "clock_balance: lane pins at $report, [llength [pad_chain $block]] delay cells"
if {$error > 25.0} {
    utl::warn FLW 923 [format "clock_balance: lane pins up to %.0f ps off their aim" $error]
}
