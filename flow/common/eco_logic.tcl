# ---------------------------------------------------------------------
# eco_logic.tcl  Functional ECO on a routed layout
# ---------------------------------------------------------------------
# The macros, the clock tree, the pins and the outline stay as routed.
# ECO_VT_LEF is optional (see the threshold swap below).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_base.odb 5_3_base.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
foreach name {ECO_EDITS ECO_CHAINS_IN ECO_CHAINS_OUT ECO_REPORT ECO_NAME} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco_logic: $name is not set"
    }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
puts $report "Functional ECO of [file tail $::env(ECO_EDITS)] on the routed base layout"
puts $report ""

# Every cell of the base with its master and place, to count changes
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [eco_snapshot]

# =====================================================================
# Edits
# =====================================================================
# The procedures below are the calls that ECO_EDITS holds.
set new_cells {}
set new_flops {}
set touched [dict create]
set orphans {}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_logic: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_logic: no instance $name"
    }
    return $inst
}

proc eco_cell {name master_name} {
    global new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_logic: no master $master_name"
    }
    lappend new_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst_name pin net_name} {
    global touched
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_logic: $inst_name has no pin $pin"
    }
    $iterm connect [eco_find_net $net_name]
    dict set touched $net_name 1
}

proc eco_flop {name master_name data_net output_net clock_kind clock_name} {
    global new_flops
    eco_cell $name $master_name
    eco_connect $name D $data_net
    eco_connect $name QN $output_net
    lappend new_flops [list $name $clock_kind $clock_name]
}

proc eco_rewire {inst_name pin net_name} {
    global touched orphans
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend orphans [$old getName]
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    eco_connect $inst_name $pin $net_name
}

# Cells whose outputs drive nothing any more, back through their inputs.
# Registers, clock cells and macros stay.
proc eco_sweep {} {
    global orphans touched removed_cells
    set removed_cells 0
    set block [ord::get_db_block]
    while {[llength $orphans]} {
        set name [lindex $orphans 0]
        set orphans [lrange $orphans 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} continue
        set master [[$driver getMaster] getName]
        if {[$driver isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$driver isDoNotTouch]
                || [string match clkbuf* [$driver getName]]} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set busy 1
                    }
                }
            }
        }
        if {$busy} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr removed_cells
        if {[llength [$net getITerms]] == 0} {
            dict unset touched $name
            odb::dbNet_destroy $net
        }
        foreach input $inputs {
            dict set touched $input 1
            lappend orphans $input
        }
    }
}

# Threshold-voltage swap: where a path misses, its logic cells take the
# faster threshold-voltage twin of the same footprint and pins
# (ECO_VT_LEF, masters ending ECO_VT_SUFFIX), so that nothing moves and
# no wire changes. Registers, clock cells and macros keep theirs. Each
# round swaps the cells on the worst path to every endpoint under the
# margin (ECO_VT_MARGIN, in the constraints' time unit), and the rounds
# end when no path is under it or no cell is left to swap. It runs on
# the placed edits ahead of their repair, so that the repair buffers
# less, and again on the routed wires.
set vt_swapped 0
if {[env_var_exists_and_non_empty ECO_VT_LEF]} {
    foreach name {ECO_VT_SUFFIX ECO_VT_MARGIN} {
        if {![env_var_exists_and_non_empty $name]} {
            error "eco_logic: $name is not set"
        }
    }
    if {[$db findMaster "INVx1$::env(ECO_VT_SUFFIX)"] eq "NULL"} {
        read_lef -library $::env(ECO_VT_LEF)
    }
}

proc eco_vt_swap {stage} {
    set db [ord::get_db]
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                       -slack_max $::env(ECO_VT_MARGIN)]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set swapped 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [[sta::sta_to_db_pin $pin] getInst]
                set master [$inst getMaster]
                if {[$inst isBlock] || [$master isSequential]} continue
                set clock_cell 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                        set clock_cell 1
                    }
                }
                if {$clock_cell} continue
                if {![regexp {^(.*)(_ASAP7_75t_(?:R|L))$} [$master getName] -> stem]} continue
                set twin [$db findMaster "$stem$::env(ECO_VT_SUFFIX)"]
                if {$twin eq "NULL"} continue
                # An old cell held for the repair keeps its place and wires
                # with its twin, so it is let go for the swap alone.
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster $twin
                $inst setDoNotTouch $held
                incr swapped
            }
        }
        puts "eco_logic: threshold-voltage round $round $stage, worst setup slack $worst, $swapped cells swapped"
        incr total $swapped
        if {$swapped == 0} break
    }
    return $total
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts $report [format "%-36s %d" "New cells" [llength $new_cells]]
puts $report [format "%-36s %d" "New flops" [llength $new_flops]]
puts $report [format "%-36s %d" "Cells removed as dead logic" $removed_cells]

# =====================================================================
# Placement of the new cells
# =====================================================================
# Each new cell starts at the mean place of the placed cells it shares
# nets with, new cells that already have a place included. Supply and
# clock nets are left out, since they reach everywhere.
proc eco_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lappend points [$cell getLocation]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set points [eco_neighbours $inst]
        if {[llength $points] == 0} {
            lappend later $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "eco_logic: [llength $waiting] new cells connect to no placed cell"
}

# The first places follow the order of the edits, so a chain of new
# cells can stretch towards loads far off. Each new cell then moves to
# the mean of the centres of its nets, a few times over, so that chains
# draw together and no net of many loads weighs more than one of few.
proc eco_net_centres {inst} {
    set centres {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {[llength $xs]} {
            lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return $centres
}

for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set centres [eco_net_centres $inst]
        set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
        $inst setLocation $x $y
    }
}

# =====================================================================
# Clock and scan of the new flops
# =====================================================================
# The clock port or clock gate at the root of a clock pin's tree
proc eco_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list gate [$inst getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return {}
}

proc eco_distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    return [expr {abs($x - $ox) + abs($y - $oy)}]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend scan_flops $inst
    }
}

# Chain list of the base, by flop
set handle [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trim [read $handle]] \n]
close $handle

foreach entry $new_flops {
    lassign $entry name clock_kind clock_name
    set flop [$block findInst $name]

    # Clock from the nearest flop behind the same root: its leaf net
    set nearest "NULL"
    set best 0
    foreach other $scan_flops {
        if {[string map {\\ {}} [eco_clock_root [$other findITerm CLK]]] ne [list $clock_kind $clock_name]} continue
        set distance [eco_distance $flop $other]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "eco_logic: no flop is clocked from $clock_kind $clock_name for $name"
    }
    set leaf [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]

    # Scan: the new flop goes ahead of the nearest flop on its chain
    set next_input [$nearest findITerm SI]
    set chain_net [$next_input getNet]
    $next_input disconnect
    [$flop findITerm SI] connect $chain_net
    $next_input connect [[$flop findITerm QN] getNet]
    dict set touched [$chain_net getName] 1
    dict set touched [[[$flop findITerm QN] getNet] getName] 1

    set position [lsearch -exact -index 0 [lmap line $chain_lines {list [lindex [split $line] 2]}] [$nearest getName]]
    if {$position < 0} {
        error "eco_logic: [$nearest getName] is not in $::env(ECO_CHAINS_IN)"
    }
    set chain [lindex [split [lindex $chain_lines $position]] 0]
    set chain_lines [linsert $chain_lines $position "$chain 0 [$flop getName]"]
    puts $report [format "  %-60s clock %s, scan ahead of %s" $name [$leaf getName] [$nearest getName]]
    lappend scan_flops $flop
}

# Positions counted again along each chain
set counts [dict create]
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle "# Generated by flow/common/eco_logic.tcl from [file tail $::env(ECO_CHAINS_IN)]: chain, position, flop"
foreach line $chain_lines {
    if {![regexp {^(\d+) \d+ (.+)$} $line -> chain name]} continue
    dict incr counts $chain
    puts $handle "$chain [dict get $counts $chain] $name"
}
close $handle

# =====================================================================
# Repair of the new logic
# =====================================================================
# The copied cells keep the sizes that synthesis gave them in another
# netlist, and their wires are new. Slew, load and timing are repaired
# with every old cell and every untouched net held, so that the repair
# can only size the new cells and buffer the nets that the ECO touched.
set held_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
if {[env_var_exists_and_non_empty ECO_VT_LEF]} {
    set swapped_before [eco_vt_swap "before repair"]
    incr vt_swapped $swapped_before
    puts $report [format "%-36s %d" "Cells given the faster threshold before repair" $swapped_before]
}
repair_design_helper
repair_timing_helper

# Where a path is near a miss, its own old cells may be resized too:
# only the cells on the worst path to each such endpoint are freed, and
# every old net stays held. Placement parasitics read the new logic's
# paths better than the routed wires will (the first ECO layout missed
# by 61 ps in the flow with none seen here), so near is 80 ps.
set margin 80
set freed {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isDoNotTouch] && ![string match {SDF*} [[$inst getMaster] getName]] && ![$inst isBlock]} {
            $inst setDoNotTouch 0
            lappend freed $inst
        }
    }
}
# They only take twins of the same footprint, so that none moves, and no
# buffer is added for the margin alone: the routed layout's own swap
# closes what the wires then miss.
if {[llength $freed]} {
    repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_buffer_removal -skip_buffering \
        -match_cell_footprint -verbose
}
puts $report [format "%-36s %d" "Old cells freed on failing paths" [llength $freed]]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts $report [format "%-36s %d" "Cells after repair of the new logic" [llength $new_cells]]

# =====================================================================
# Legalization and routing
# =====================================================================
# Only new cells and old cells resized to another outline move: every
# other cell, a threshold twin or a cell of the same outline too, is
# locked while the rows are legalized, then given its status back.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set before [$db findMaster [lindex [dict get $cells_before [$inst getName]] 0]]
    set master [$inst getMaster]
    if {$before ne $master && ([$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight])} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed anew
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} continue
    lassign [dict get $cells_before [$inst getName]] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y} {
        lappend new_cells $inst
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_connect
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =====================================================================
# Threshold-voltage swap on the routed layout
# =====================================================================
# The swap of the placed edits (eco_vt_swap above), on the extracted
# wires
if {[env_var_exists_and_non_empty ECO_VT_LEF]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    incr vt_swapped [eco_vt_swap "after routing"]
    puts $report [format "%-36s %d" "Cells given the faster threshold" $vt_swapped]
    puts $report [format "%-36s %s" "Worst setup slack after the swap" [format %.1f [sta::worst_slack -max]]]
    puts $report [format "%-36s %s" "Worst hold slack after the swap" [format %.1f [sta::worst_slack -min]]]
}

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
    # A resized cell that moved counts as moved too, as sign-off counts it
    if {$master ne [lindex $cell 0]} {
        incr resized
    }
    if {$x != [lindex $cell 1] || $y != [lindex $cell 2]} {
        incr moved
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
puts $report ""
puts $report "Changes"
puts $report [format "  %-34s %d" "cells added" $added]
puts $report [format "  %-34s %d" "cells resized" $resized]
puts $report [format "  %-34s %d" "cells moved" $moved]
puts $report [format "  %-34s %d" "cells removed" $removed]
puts $report [format "  %-34s %d" "nets rerouted" $rerouted]

set antennas [check_antennas]
set markers -1
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts $report [format "  %-34s %d" "antenna violations" $antennas]
puts $report [format "  %-34s %s" "router violations" [expr {$markers < 0 ? "no report" : $markers}]]
close $report
puts [exec cat $::env(ECO_REPORT)]

if {![design_is_routed]} {
    error "eco_logic: the design has unrouted nets after the ECO"
}
if {$markers != 0} {
    error "eco_logic: router violations after the ECO: [expr {$markers < 0 ? "no report" : $markers}]"
}
if {$antennas > 0} {
    error "eco_logic: $antennas antenna violations after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
