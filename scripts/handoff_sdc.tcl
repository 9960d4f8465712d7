# ---------------------------------------------------------------------
# handoff_sdc.tcl  One mode's constraints written out for hand-off
# ---------------------------------------------------------------------
# The project's SDC builds its port budgets with the sign-off helper,
# which an integrator does not have. It is read here on the level's
# final netlist and slow extraction, and written back as plain SDC, in
# which each budget keeps its reference pin at the mean clock arrival.

set platform $::env(PLATFORM_DIR)
set level    $::env(SDC_LEVEL)

set spef $::env(SDC_SPEF)
foreach path [list $::env(SDC_NETLIST) {*}$spef $::env(SDC_IN) {*}$::env(SDC_LIBERTY)] {
    if {![file readable $path]} {
        puts "ERROR  $path not readable"
        exit 2
    }
}

# =====================================================================
# Design
# =====================================================================
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
dict for {group release} $releases {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            puts "ERROR  [llength $found] Liberty files for $group $flavour SS under $platform"
            exit 2
        }
        read_liberty [lindex $found 0]
    }
}
foreach path $::env(SDC_LIBERTY) {
    read_liberty $path
}
read_verilog $::env(SDC_NETLIST)
link_design $level

# =====================================================================
# Constraints
# =====================================================================
# The budgets count from the mean arrival of the built tree, which the
# helper measures only once told that the tree exists. Without an
# extraction (a synthesized netlist) they count from the ideal clock.
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
puts "written $::env(SDC_OUT) from [file tail $::env(SDC_IN)]"
