# ---------------------------------------------------------------------
# post_cts.tcl  Lane clock trunk, then repair on the built tree
# ---------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]

# The SDC is read again once the tree exists, so that the port budgets
# count from the mean clock arrival at the registers. The flow unsets
# SDC_FILE by this step, so the path comes as BLOCK_SDC.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
