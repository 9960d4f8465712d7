# ---------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold across lanes and top
# ---------------------------------------------------------------------
# One mode and one corner a session, named by FLAT_MODE and FLAT_CORNER.
# The session exits 1 on a failed check and 2 on an input it can't read.

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out      $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set checks   [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "slack"}]
set failed   0

file mkdir $out $out/liberty
set report [open $out/${mode}_${corner}.txt w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc unread {message} {
    say "ERROR  $message"
    exit 2
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        unread "$name does not name a readable file"
    }
    return $::env($name)
}

set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_spef     [input_file FLAT_TOP_SPEF]
set lane_spef    [input_file FLAT_LANE_SPEF]
foreach sdc $::env(FLAT_SDC) {
    if {![file readable $sdc]} {
        unread "constraints $sdc not readable"
    }
}

# =====================================================================
# Libraries
# =====================================================================
switch $corner {
    slow    { set pvt SS }
    fast    { set pvt FF }
    default { unread "corner '$corner' is neither slow nor fast" }
}

# SLVT is read too, so that a netlist with SLVT cells still links. The
# releases are those of the platform's own lists, since SIMPLE RVT FF
# also comes in a later one.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries {}
dict for {group release} $releases {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${pvt}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            unread "[llength $found] Liberty files for $group $flavour $pvt under $platform"
        }
        lappend libraries [lindex $found 0]
    }
}

# A clock gate whose SE is held at 1 passes no rising edge in the timer,
# since the condition on its falling arc turns off the default arc, and
# the registers behind it go unclocked in shift mode. The SEQ libraries
# are read from copies without that condition.
set readable {}
foreach path $libraries {
    if {![string match *_SEQ_* [file tail $path]] || [file extension $path] eq ".gz"} {
        lappend readable $path
        continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        lappend readable $path
        continue
    }
    set copy $out/liberty/[file tail $path]
    set handle [open $copy w]
    puts $handle "/* Copy written by scripts/flat_timing.tcl: $count clock gate arcs without their condition */"
    puts -nonewline $handle $text
    close $handle
    lappend readable $copy
}
lappend readable $platform/lib/NLDM/fakeram_256x64.lib

# =====================================================================
# Flat design
# =====================================================================
# The lanes stay hierarchical instances of the lane netlist, so that
# each takes the lane's extraction at its own path.
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    foreach path $readable {
        read_liberty $path
    }

    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design -hier sce_top
} message]} {
    unread "design not linked: $message"
}

# The timer may give each instance a module of its own, named after it.
set lane_count 8
set lanes [get_cells -filter "ref_name =~ sce_lane*" *]
if {[llength $lanes] != $lane_count} {
    unread "[llength $lanes] lane instances in the top, not $lane_count"
}

# =====================================================================
# Parasitics
# =====================================================================
if {[catch {
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
} message]} {
    unread "parasitics not read: $message"
}

# Drivers of nets with no load are never annotated and are not counted.
# A few more are let pass, since a net without wire gets no parasitics.
set unannotated_limit 10
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
say [format "%-28s %d unannotated, %d partially" "parasitics of loaded nets" [llength $unannotated] $partial]
if {[llength $unannotated] + $partial > $unannotated_limit} {
    unread "[llength $unannotated] unannotated and $partial partially annotated drivers\
            (first: [lrange $unannotated 0 4]), more than $unannotated_limit"
}

# =====================================================================
# Constraints
# =====================================================================
# The port budgets count from the mean clock arrival, which needs the
# built tree and the parasitics read first.
set ::clock_tree_built 1
if {[catch {
    foreach sdc $::env(FLAT_SDC) {
        read_sdc $sdc
    }
} message]} {
    unread "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# The SRAM has a typical view only, so it gets 10% either side, as in the
# lane's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =====================================================================
# Slack
# =====================================================================
# Worst slack, total negative slack and failing endpoints, in ps
proc slack_summary {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    list $worst $total $count
}

if {"slack" in $checks} {
    lassign [slack_summary max] setup setup_total setup_count
    lassign [slack_summary min] hold hold_total hold_count
    if {$setup eq "" || $hold eq ""} {
        unread "no timed paths in $mode at $corner"
    }

    set row [format "%-6s %-5s %9.1f %10.1f %6d %9.1f %10.1f %6d" $mode $corner \
        $setup $setup_total $setup_count $hold $hold_total $hold_count]
    say [format "%-6s %-5s %9s %10s %6s %9s %10s %6s" mode corner "setup WNS" TNS ends "hold WNS" TNS ends]
    say $row
    set handle [open $out/${mode}_${corner}.row w]
    puts $handle $row
    close $handle

    foreach {delay name} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -slack_max 0] {
            say [format "  %-5s %8.1f  %s" $name [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
        with_output_to_variable text {
            report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
                -fields {slew cap input_pins} -digits 1
        }
        set handle [open $out/${mode}_${corner}_${name}.rpt w]
        puts $handle $text
        close $handle
    }
    if {$setup < 0 || $hold < 0} {
        set failed 1
    }
}

# =====================================================================
# Clock tree
# =====================================================================
if {"clock_tree" in $checks} {
    source [file join [file dirname [info script]] clock_tree_check.tcl]
}

close $report
exit $failed
