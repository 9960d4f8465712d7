# ---------------------------------------------------------------------
# pre_cts.tcl  Clock gate sizing ahead of the clock tree
# ---------------------------------------------------------------------
# Synthesis keeps the clock gates at the size the RTL names, and the flow
# never resizes them. Each is swapped here for CLOCK_GATE_CELL, a
# stronger LVT gate of the same function, because the weak gate needed
# a second buffer level behind it and set the lane's insertion delay.

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "pre_cts: no cell $::env(CLOCK_GATE_CELL)"
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && $master ne $gate_master} {
        $inst swapMaster $gate_master
        incr swapped
    }
}
utl::info FLW 904 "pre_cts: $swapped clock gates now $::env(CLOCK_GATE_CELL)"
