# ---------------------------------------------------------------------
# eco_route.tcl  Electrical repair of the routed top, as its last stage
# ---------------------------------------------------------------------
# The flow's constraints hold scan_en at 0 by case analysis, as the
# functional mode does. The timer then propagates no transition on the
# scan enable tree, so every repair before this stage left that tree
# as placement built it, and sign-off, which reads the slew on that
# tree in both modes, found pins over the slew limit there.
#
# This stage frees scan_en, counts the limit violations on the
# extracted wires of the routed layout, buffers the scan_en port, has
# repair_design mend slew, capacitance and fanout on the nets of the
# scan enable tree with the flow's margins, repairs the tree's hold as
# the shift mode times it, repairs hold into the lanes' pins with a
# wider margin, legalizes the new and resized cells with all others
# held, routes the touched nets again, fills the rows and counts anew.
# Every other net is kept from the repair by dont_touch for its
# length: a first trial of this stage let repair_design see the whole
# design, and its margins on extracted wires had it repair 638 nets,
# where the tree alone takes 504, which took the worst setup slack (a
# lane output into the egress FIFO) from +59.7 to +12.4 ps. Setup repair
# does not run here, since with scan_en free the functional constraints
# time it as a clk_core input into every scan enable pin within one
# functional period, which the shift mode times within its 10 ns. The
# slack after the stage is the final report's.
#
# It reads 5_3_fillcell.odb and writes 5_route.odb, which the flow's
# finishing steps take from there.
#
# ECO_REPORT     file for the counts before and after
# ECO_WORK       folder for the stage's extractions and router report
#                (default the flow's results and reports)
# ECO_OUT        layout written when every check passes (default
#                5_route.odb among the flow's results)
# ECO_FAULT_SDC  constraints read last, for the planted-fault run only

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
if {![env_var_exists_and_non_empty ECO_REPORT]} {
    error "eco_route: ECO_REPORT is not set"
}
set eco_results $::env(RESULTS_DIR)
set eco_reports $::env(REPORTS_DIR)
if {[env_var_exists_and_non_empty ECO_WORK]} {
    set eco_results $::env(ECO_WORK)
    set eco_reports $::env(ECO_WORK)
}
set eco_out $::env(RESULTS_DIR)/5_route.odb
if {[env_var_exists_and_non_empty ECO_OUT]} {
    set eco_out $::env(ECO_OUT)
}
if {[env_var_exists_and_non_empty ECO_FAULT_SDC]} {
    read_sdc $::env(ECO_FAULT_SDC)
}

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts $report "Electrical repair of the routed top (flow/sce_top/eco_route.tcl)"
puts $report "Constraints 5_1_grt.sdc with scan_en free, extracted wires, slew margin $::env(SLEW_MARGIN) %"
puts $report ""

# =====================================================================
# Counts on extracted wires
# =====================================================================
# The timer sees extracted wires once they are read back as SPEF, for
# each corner.
proc eco_extract {stem} {
    global eco_results
    set spef $eco_results/$stem.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Pins over each limit and the worst slew pins, at every corner
proc eco_counts {label} {
    global report
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts $report "$label"
    puts $report [format "  %-34s %d" "pins over the slew limit" $slews]
    puts $report [format "  %-34s %d" "pins over the capacitance limit" $caps]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set lines [split [string trim $text] "\n"]
    foreach line [lrange $lines 0 11] {
        puts $report "  | $line"
    }
    if {[llength $lines] > 12} {
        puts $report "  | ... [expr {[llength $lines] - 12}] more lines"
    }
    puts $report [format "  %-34s %.1f ps at %s" "latest scan_en arrival, slow" {*}[eco_tree_delay]]
    puts $report ""
    return [expr {$slews + $caps}]
}

# Latest arrival of scan_en at any pin behind its tree at the slow
# corner, counted from the scan_en pin: how long the tester must hold
# scan_en before the next clock edge
proc eco_tree_delay {} {
    set worst 0.0
    set where none
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -corner slow \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$delay > $worst} {
            set worst $delay
            set where [get_full_name [get_property [lindex $points end] pin]]
        }
    }
    if {$where eq "none"} {
        error "eco_route: no timed path from scan_en"
    }
    list $worst $where
}

# Master, location and placement status of every cell but the fillers
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list $master $x $y [$inst getPlacementStatus]]
    }
    return $cells
}

# Scan enable free, so that its tree has slews
unset_case_analysis [get_ports scan_en]

eco_extract 5_4_eco_before
set before [eco_counts "Before repair"]
set cells_before [eco_snapshot]

# =====================================================================
# Repair
# =====================================================================
# Fillers come out, so that new buffers find room in the rows, and go
# back once the changed nets are routed. The global router follows the
# edits and routes the nets that they touched at the end of the session.
remove_fillers

# The scan enable tree: the net of the port and, behind every buffer or
# inverter that it drives, that cell's output net, down to the scan
# enable pins, the clock gates and the lanes' scan_en pins.
proc eco_scan_enable_tree {} {
    set tree [dict create]
    set todo [list [[ord::get_db_block] findNet scan_en]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $tree [$net getName]]} continue
        dict set tree [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return $tree
}
set tree [eco_scan_enable_tree]
set others {}
foreach net [$block getNets] {
    if {[dict exists $tree [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend others $net
}
puts $report [format "%-36s %d" "Nets of the scan enable tree" [dict size $tree]]
puts $report [format "%-36s %d" "Nets held from the repair" [llength $others]]
puts $report ""

global_route -start_incremental

# The flow's port buffering passed over scan_en, which its constraints
# hold by case analysis, so the tree hung on the pin itself. The shift
# mode times scan_en, and its port gets a buffer like any other.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

repair_design_helper

# Hold of the scan enable tree as the shift mode times it: scan_en from
# an input delay of 0 at each clock's mean arrival into the scan enable
# pins and clock gates of that clock. The flow's constraints give it a
# delay on clk_core only, so clk_noc's is added, and as in the shift
# constraints neither clock's delay is timed into the other's registers.
# Only the tree's nets can take hold buffers here.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_noc] -min 0 -add_delay [get_ports scan_en]
set_false_path -hold -from [get_clocks clk_noc] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_noc]
repair_timing -hold -hold_margin 10 -verbose

# Hold into the lanes' pins
# Sign-off's extraction reads hold into the lanes' pins about 25 ps worse
# than the flow's (runs/top_boundary_hold.rst), more than the flow's hold
# margin of 20 ps. The nets into the lanes' input pins are repaired for
# hold again with a margin of 40 ps, with every other net held.
set lane_hold_margin 40
foreach name [dict keys $tree] {
    [$block findNet $name] setDoNotTouch 1
}
set lane_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_lane"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        $net setDoNotTouch 0
        lappend lane_nets $net
    }
}
set cells_lane_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $lane_hold_margin -verbose
puts $report [format "%-36s %d" "Nets into the lanes' input pins" [llength [lsort -unique $lane_nets]]]
puts $report [format "%-36s %d" "Hold buffers into the lanes' pins" \
    [expr {[llength [$block getInsts]] - $cells_lane_hold}]]
puts $report ""
foreach name [dict keys $tree] {
    [$block findNet $name] setDoNotTouch 0
}

foreach net $others {
    $net setDoNotTouch 0
}

# Only new and resized cells move: every other cell is locked while the
# rows are legalized, then given its status back.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y status
    if {$master ne [[$inst getMaster] getName]} continue
    if {$status in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set drc_report $eco_reports/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =====================================================================
# What changed
# =====================================================================
set cells_after [eco_snapshot]
set added 0
set resized 0
set moved 0
set removed 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master x y
    if {$master ne [lindex $cell 0]} {
        incr resized
    } elseif {$x != [lindex $cell 1] || $y != [lindex $cell 2]} {
        incr moved
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
puts $report "Changes"
puts $report [format "  %-34s %d" "cells added" $added]
puts $report [format "  %-34s %d" "cells resized" $resized]
puts $report [format "  %-34s %d" "cells moved" $moved]
puts $report [format "  %-34s %d" "cells removed" $removed]
puts $report ""

eco_extract 5_4_eco_after
set after [eco_counts "After repair"]

# =====================================================================
# Checks
# =====================================================================
set antennas [check_antennas]
set markers -1
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts $report [format "%-36s %d" "Antenna violations after repair" $antennas]
puts $report [format "%-36s %s" "Router violations after repair" [expr {$markers < 0 ? "no report" : $markers}]]
close $report
puts [exec cat $::env(ECO_REPORT)]

if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets after the repair"
}
if {$markers != 0} {
    error "eco_route: router violations after the repair: [expr {$markers < 0 ? "no report" : $markers}]"
}
if {$after > 0} {
    error "eco_route: $after pins still over a limit after the repair (see $::env(ECO_REPORT))"
}
if {$antennas > 0} {
    error "eco_route: $antennas antenna violations after the repair"
}

orfs_write_db $eco_out
