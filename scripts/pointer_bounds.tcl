# ---------------------------------------------------------------------
# pointer_bounds.tcl  Gray pointer bounds of the top's FIFOs
# ---------------------------------------------------------------------
# Exits 1 when a pointer group has no path or a bound above the clk_noc
# period, and 2 on an input it can't read.

set mode     $::env(POINTER_MODE)
set platform $::env(PLATFORM_DIR)
set out      $::env(POINTER_OUT)

file mkdir $out
set report [open $out/$mode.txt w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc unread {message} {
    say "ERROR  $message"
    exit 2
}

foreach path [list $::env(POINTER_NETLIST) $::env(POINTER_LANE_LIB) {*}$::env(POINTER_SDC)] {
    if {![file readable $path]} {
        unread "$path not readable"
    }
}

# =====================================================================
# Design
# =====================================================================
# Ideal clocks at the slow corner. The bounds ignore clock latency, so
# neither the tree nor the corner changes them.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
if {[catch {
    dict for {group release} $releases {
        foreach flavour {LVT RVT SLVT} {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                unread "[llength $found] Liberty files for $group $flavour SS under $platform"
            }
            read_liberty [lindex $found 0]
        }
    }
    read_liberty $::env(POINTER_LANE_LIB)
    read_verilog $::env(POINTER_NETLIST)
    link_design sce_top
    foreach sdc $::env(POINTER_SDC) {
        read_sdc $sdc
    }
} message]} {
    unread "design not read: $message"
}

set noc_clock [get_clocks -quiet clk_noc]
if {$noc_clock eq ""} {
    unread "no clock clk_noc in $::env(POINTER_SDC)"
}
set limit [get_property $noc_clock period]

# =====================================================================
# Pointer groups
# =====================================================================
set groups {
    "ingress wr_gray" u_ingress_fifo.wr_gray u_ingress_fifo.u_wr_gray_sync.meta
    "ingress rd_gray" u_ingress_fifo.rd_gray u_ingress_fifo.u_rd_gray_sync.meta
    "egress wr_gray"  u_egress_fifo.wr_gray  u_egress_fifo.u_wr_gray_sync.meta
    "egress rd_gray"  u_egress_fifo.rd_gray  u_egress_fifo.u_rd_gray_sync.meta
}

say "Gray pointer bounds in $mode mode, [file tail $::env(POINTER_NETLIST)], clk_noc period [format %.0f $limit] ps"
say [format "%-16s %5s %9s %9s  %s" group paths bound required verdict]
set failed 0
foreach {name source target} $groups {
    set from [get_cells -quiet ${source}*]
    set to   [get_cells -quiet ${target}*]
    set paths {}
    if {$from ne "" && $to ne ""} {
        set paths [find_timing_paths -from $from -to $to -path_delay max \
                       -group_path_count 1000 -endpoint_path_count 1]
    }

    # The bound is the max_delay line of each endpoint's report, so a
    # path timed to a clock edge instead shows as unbounded.
    set bounds {}
    set required {}
    foreach path $paths {
        lappend required [get_property $path required]
        set endpoint [get_property $path endpoint]
        with_output_to_variable text {
            report_checks -from $from -to $endpoint -path_delay max -digits 1
        }
        if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay\s*$} $text -> bound]} {
            lappend bounds $bound
        } else {
            lappend bounds unbounded
        }
    }

    if {![llength $paths]} {
        set verdict "FAIL  no path from ${source}* to ${target}*"
        set bound -
        set worst -
    } elseif {"unbounded" in $bounds} {
        set verdict "FAIL  a path without max_delay"
        set bound -
        set worst [format %.1f [tcl::mathfunc::max {*}$required]]
    } else {
        set bound [tcl::mathfunc::max {*}$bounds]
        set worst [format %.1f [tcl::mathfunc::max {*}$required]]
        if {$bound > $limit} {
            set verdict "FAIL  bound above the clk_noc period"
        } else {
            set verdict PASS
        }
    }
    if {$verdict ne "PASS"} {
        set failed 1
    }
    say [format "%-16s %5d %9s %9s  %s" $name [llength $paths] $bound $worst $verdict]
}

close $report
exit $failed
