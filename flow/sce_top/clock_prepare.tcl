# ---------------------------------------------------------------------
# clock_prepare.tcl  Keep the lane clock pins out of the tree
# ---------------------------------------------------------------------
# The tree builder would put the lanes on a macro tree of their own and
# clock them far ahead of the top's registers. Their clock pins move to
# a holding net here, and the clock trunk drives them after the tree.

source [file join [file dirname [file normalize [info script]]] .. common pre_cts.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set holding [odb::dbNet_create $block lane_clock_pending]
$holding setSigType CLOCK

set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sce_lane"} continue
    $iterm disconnect
    $iterm connect $holding
    incr moved
}
if {$moved != 8} {
    error "clock_prepare: moved $moved lane clock pins, expected 8"
}
utl::info FLW 921 "clock_prepare: $moved lane clock pins held off the tree"

# The platform prices clock wires at 51 ohm/um, well over the upper
# layers that the tree is routed on, so the tree and the trunk's balance
# would rest on clock delays about a third too long. M5's values come
# near the extracted ones.
set_wire_rc -clock -layer M5
