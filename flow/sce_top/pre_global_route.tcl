# ---------------------------------------------------------------------
# pre_global_route.tcl  Level the lane clock pins on routed wires
# ---------------------------------------------------------------------
# The balance at the clock tree rests on placement estimates of the
# clock wires. A first global route gives them their layers and
# lengths, the trunk's delay cells are set again on those parasitics,
# and the flow then routes the design anew.

global_route
set balance_parasitics global_routing
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
