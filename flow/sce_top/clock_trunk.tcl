# ---------------------------------------------------------------------
# clock_trunk.tcl  clk_core trunk from the corner pin to the lanes
# ---------------------------------------------------------------------
# The trunk runs north through the west region to the spine axis, east
# along the spine to its centre, and splits there into a west and an
# east branch, each of which feeds the four lanes around it. Every lane
# pin thus sees the same wire length. Delay cells ahead of the split or
# ahead of the register tree then level the lane pins with the top's
# registers (clock_balance.tcl).

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master  [$db findMaster BUFx16f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

# =====================================================================
# Procedures
# =====================================================================
proc centre {box dbu} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A buffer at x, y (um) on the given input net, driving a new clock net.
proc trunk_buffer {block master name x y input_net} {
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_nets [$output getName]
    return $output
}

# Repeaters every step um along a straight run; returns the last net.
proc trunk_run {block master prefix from to step net} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
        set net [trunk_buffer $block $master ${prefix}_$i $x $y $net]
    }
    return $net
}

# =====================================================================
# Geometry
# =====================================================================
set port      [$block findBTerm clk_core]
set port_net  [$port getNet]
set holding   [$block findNet lane_clock_pending]
if {$holding eq "NULL"} {
    error "clock_trunk: no held lane clock pins, so clock_prepare.tcl has not run"
}
lassign [centre [$port getBBox] $dbu] pin_x pin_y

set lower_top  0
set upper_foot [[$block getDieArea] yMax]
foreach iterm [$holding getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_foot [expr {min($upper_foot, [$box yMin])}]
    }
}
set spine_y [expr {($lower_top + $upper_foot) / 2.0 / $dbu}]

# Lane clock pins by column, west to east
set columns {}
foreach iterm [$holding getITerms] {
    set x [lindex [centre [$iterm getBBox] $dbu] 0]
    dict lappend columns [format %.3f $x] $iterm
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
    error "clock_trunk: lane clock pins stand in [llength $column_xs] columns, expected 4"
}
set centre_x [expr {[tcl::mathop::+ {*}$column_xs] / 4.0}]
set west_x   [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2.0}]
set east_x   [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2.0}]

# =====================================================================
# Trunk
# =====================================================================
# Repeaters every TOP_TRUNK_STEP um. Short steps keep most of the
# trunk's delay in its cells, so that it follows the register tree from
# corner to corner. Long steps make a faster trunk, for lane views that
# carry a clock latency of their own.
set ::trunk_nets {}
set step [expr {double($::env(TOP_TRUNK_STEP))}]
set net [trunk_buffer $block $trunk_master clock_trunk_0 $pin_x 1.0 $port_net]
set net [trunk_run $block $trunk_master clock_trunk_north [list $pin_x 1.0] [list $pin_x $spine_y] $step $net]
set net [trunk_run $block $trunk_master clock_trunk_east [list $pin_x $spine_y] [list $centre_x $spine_y] $step $net]
set split [trunk_buffer $block $trunk_master clock_trunk_split $centre_x $spine_y $net]

# West and east branches, then one buffer per lane column, which feeds
# the lane below and the lane above the spine.
set branch_of [dict create]
foreach {side x} [list west $west_x east $east_x] {
    set branch [trunk_run $block $branch_master clock_branch_$side [list $centre_x $spine_y] [list $x $spine_y] $step $split]
    dict set branch_of $side $branch
}
set index 0
foreach x $column_xs {
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set column [trunk_buffer $block $branch_master clock_column_$index $x $spine_y [dict get $branch_of $side]]
    foreach iterm [dict get $columns $x] {
        $iterm disconnect
        $iterm connect $column
    }
    incr index
}
odb::dbNet_destroy $holding

# Double width and spacing on every trunk and branch net
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach name [concat [list [$port_net getName]] $::trunk_nets] {
    assign_ndr -ndr clock_trunk -net $name
}
global_connect

# =====================================================================
# Balance
# =====================================================================
set balance_parasitics placement
source [file join [file dirname [info script]] clock_balance.tcl]
