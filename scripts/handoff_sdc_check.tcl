# ---------------------------------------------------------------------
# handoff_sdc_check.tcl  Hand-off SDC read in a fresh session
# ---------------------------------------------------------------------
# Without SDC_REFERENCE, counts what SDC_FILE sets into SDC_COUNTS. With
# it, SDC_FILE must also stand alone and set as much as the reference.
# Exits 1 on a failed check and 2 on an input it can't read.

set platform $::env(PLATFORM_DIR)
set level    $::env(SDC_LEVEL)
set sdc      $::env(SDC_FILE)
set counts   $::env(SDC_COUNTS)
set failures {}

foreach path [list $::env(SDC_NETLIST) $sdc {*}$::env(SDC_LIBERTY)] {
    if {![file readable $path]} {
        puts "ERROR  $path not readable"
        exit 2
    }
}

# =====================================================================
# Standalone
# =====================================================================
# The file runs in a safe interpreter that knows Tcl and SDC's commands
# only, as stubs. Any other command it calls, source included, is one
# that an integrator's timer may not define.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells get_clocks
    get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports set_hierarchy_separator set_units
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
    set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
    set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
    set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group
}

proc stub {args} {
    return ""
}

# An unbraced bus name such as scan_out[*] calls a command named *, which
# SDC readers define to give back the brackets.
proc bus_wildcard {} {
    return {[*]}
}

set undefined {}
proc undefined_call {name args} {
    if {$name ni $::undefined} {
        lappend ::undefined $name
    }
    return ""
}

if {[info exists ::env(SDC_REFERENCE)]} {
    set reader [interp create -safe]
    foreach command $sdc_commands {
        interp alias $reader $command {} stub
    }
    interp alias $reader * {} bus_wildcard
    interp alias $reader unknown {} undefined_call
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[catch {$reader eval $text} message]} {
        lappend failures "not read as plain Tcl and SDC: $message"
    }
    interp delete $reader
    if {[llength $undefined]} {
        lappend failures "calls what SDC does not define: [join $undefined {, }]"
    }
}

# =====================================================================
# Fresh session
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

if {[catch {read_sdc $sdc} message]} {
    lappend failures "read_sdc stopped: $message"
}

# =====================================================================
# Counts
# =====================================================================
# Taken from the constraints as the timer writes them back, so that a
# loop in the project's SDC and a flat list in the hand-off compare.
set kinds {
    clocks          {create_clock create_generated_clock}
    "input delays"  set_input_delay
    "output delays" set_output_delay
    exceptions      {set_false_path set_max_delay set_min_delay set_multicycle_path}
    "case analysis" set_case_analysis
}
write_sdc -no_timestamp $counts.sdc
set handle [open $counts.sdc]
set written [split [read $handle] \n]
close $handle

set found {}
dict for {kind commands} $kinds {
    dict set found $kind [llength [lsearch -all -regexp $written "^([join $commands |])\\s"]]
}
set handle [open $counts w]
puts $handle $found
close $handle

# =====================================================================
# Against the project's SDC
# =====================================================================
if {[info exists ::env(SDC_REFERENCE)]} {
    set handle [open $::env(SDC_REFERENCE)]
    set expected [read $handle]
    close $handle
    dict for {kind count} $found {
        if {![dict exists $expected $kind]} {
            puts "ERROR  no count of $kind in $::env(SDC_REFERENCE)"
            exit 2
        }
        set wanted [dict get $expected $kind]
        if {$count != $wanted} {
            lappend failures "$count $kind, the project's SDC sets $wanted"
        }
    }
    if {[dict get $expected clocks] == 0 || [dict get $expected "input delays"] == 0} {
        lappend failures "the project's SDC sets no clock or no input delay"
    }
    puts [format "%-22s %s" [file tail $sdc] [join [lmap {kind count} $found {string cat $count " " $kind}] ", "]]
}

foreach failure $failures {
    puts "FAIL  [file tail $sdc]: $failure"
}
if {[llength $failures]} {
    exit 1
}
if {[info exists ::env(SDC_REFERENCE)]} {
    puts "PASS  [file tail $sdc] stands alone and sets what the project's SDC sets"
}
