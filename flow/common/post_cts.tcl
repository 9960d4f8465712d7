# ---------------------------------------------------------------------
# post_cts.tcl  Scan order and repair on the built tree
# ---------------------------------------------------------------------

# Chains ordered by clock leaf, ahead of hold repair
source [file join [file dirname [info script]] scan_reorder.tcl]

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
