# ---------------------------------------------------------------------
# loop_timing.tcl  Offset loop paths at SS on a signed-off lane
# ---------------------------------------------------------------------
# LOOP_RUN names a lane sign-off run folder; its DEF and SS extraction
# are timed with the constraints of LOOP_SDC. Exits 1 when a
# loop path misses and 2 on an input it can't read or a path not found.

set run      $::env(LOOP_RUN)
set platform $::env(PLATFORM_DIR)
set report   [open $::env(LOOP_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc unread {message} {
    say "ERROR  $message"
    exit 2
}

foreach path [list $run/layout/final.def $run/parasitics/SS.spef {*}$::env(LOOP_SDC)] {
    if {![file readable $path]} {
        unread "$path not readable"
    }
}

# =====================================================================
# Design
# =====================================================================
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
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $run/layout/final.def
    read_spef $run/parasitics/SS.spef
    set ::clock_tree_built 1
    foreach sdc $::env(LOOP_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
} message]} {
    unread "design not timed: $message"
}

# =====================================================================
# Paths
# =====================================================================
set running  [get_cells {u_prefix_sum.running[*]*}]
set empty    [get_cells u_prefix_sum.empty*]
set egress   [get_cells {u_egress.word_valid* u_egress.word_last* u_egress.second_valid* u_egress.data_done* u_egress.pending_last*}]
set decoder  [get_cells {u_arg_decoder.pair_sum[*]* u_arg_decoder.pair_length_a[*]*}]
# The hold enable is the empty-state register, or the egress taking its
# word, which it forms from its own registers.
set kinds [list \
    "into the loop"        [list -from $decoder -to $running] \
    "around the loop"      [list -from $running -to $running] \
    "out of the loop"      [list -from $running] \
    "enable into the loop" [list -from $empty -to $running] \
    "take into the loop"   [list -from $egress -to $running] \
    "into the enable"      [list -to $empty] \
    "out of the enable"    [list -from $empty]]

say "Offset loop, setup at SS, [file tail $run] (ps)"
say [format "%-22s %-40s %-40s %9s" path startpoint endpoint slack]
set failed 0
foreach {kind options} $kinds {
    # A path out of the loop ends outside it
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 {*}$options] {
        set start [get_full_name [get_property [get_property $path startpoint] instance]]
        set end   [get_full_name [get_property [get_property $path endpoint] instance]]
        if {$kind ne "out of the loop" || ![string match {u_prefix_sum.running\[*} $end]} {
            set found $path
            break
        }
    }
    if {$found eq ""} {
        unread "no path $kind"
    }
    set path $found
    set slack [get_property $path slack]
    say [format "%-22s %-40s %-40s %+9.1f" $kind $start $end $slack]
    if {$slack < 0} {
        set failed 1
    }
}
close $report
exit $failed
