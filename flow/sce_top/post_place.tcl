# ---------------------------------------------------------------------
# post_place.tcl  Setup repair on the placed top
# ---------------------------------------------------------------------
# Placement leaves the long spine wires on weak slew buffers, which cost
# about 100 ps on the far lanes' paths. A setup repair here gives the
# clock tree a placement that meets timing. Hold waits for the tree.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
