# ---------------------------------------------------------------------
# post_floorplan.tcl  Scan swap, then the west region fence
# ---------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common scan_swap.tcl]

# =====================================================================
# West region
# =====================================================================
# Every cell but the registers that drive the lanes' dispatch and
# configuration ports and their resets is held in the west region for
# global placement. Left free, the placer spreads the egress FIFO storage
# into the spine's west end, and its buses then cross the spine next to
# the lane pins. The placer keeps cells outside a group out of its
# region, so the lane-facing registers stand in the spine, and each lane
# wire leaves the west region once. The inverters on their outputs stay
# free as well, since SDFH has only QN.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set west_end [expr {round(($::env(TOP_WEST_WIDTH) - $::env(TOP_ROW_HALO)) * $dbu)}]

set region [odb::dbRegion_create $block west_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [$die yMin] $west_end [$die yMax]
set group [odb::dbGroup_create $region west_logic]

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_dispatch\.(in|cfg)_|lane_rst_n)} [$inst getName]]} continue
    dict set free [$inst getName] 1
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
            dict set free [$cell getName] 1
        }
    }
}

set fenced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $free [$inst getName]]} continue
    $group addInst $inst
    incr fenced
}
utl::info FLW 914 "post_floorplan: $fenced cells held in the west region"
