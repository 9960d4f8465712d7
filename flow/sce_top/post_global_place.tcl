# ---------------------------------------------------------------------
# post_global_place.tcl  Scan stitch, then release the west region fence
# ---------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common scan_stitch.tcl]

# The placer and the legalizer keep every cell outside the group out of
# its region, repair's buffers too. Those buffers then stood in the spine
# and their nets crossed the region's edge twice, so the fence is
# dropped once global placement has put the fenced cells in place.
set block [ord::get_db_block]
set region [$block findRegion west_region]
if {$region eq "NULL"} {
    error "post_global_place: no west_region, so post_floorplan.tcl has not run"
}
foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
utl::info FLW 915 "post_global_place: west region fence released"

# Port buffers, left out ahead of global placement so that the fence did
# not push them away from the west edge
buffer_ports
