# ---------------------------------------------------------------------
# check_layout.tcl  Constraint, macro and supply checks on a layout
# ---------------------------------------------------------------------
# Fails on an unconstrained endpoint, an SDC name that matches nothing,
# an illegal macro or an unconnected supply pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# =====================================================================
# Constraints
# =====================================================================
set sdc $::env(CHECK_SDC)
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {[regexp {not found|there is no|timed against no|ERROR} $line]} {
        fail "[file tail $sdc]: $line"
    }
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]

# The fast RVT library lacks some arcs that its cells declare (STA-1122),
# which says nothing about the constraints. CHECK_QUIET_MESSAGES adds a
# level's own notes of that kind (at the top, STA-3793 on the lane
# views' scan_en pins, which are held by case analysis).
set quiet [list STA-1122]
if {[info exists ::env(CHECK_QUIET_MESSAGES)]} {
    lappend quiet {*}$::env(CHECK_QUIET_MESSAGES)
}
set shown 0
foreach line [split $messages \n] {
    if {[string trim $line] eq ""} continue
    if {[lsearch -exact $quiet [lindex [regexp -inline {STA-\d+} $line] 0]] >= 0} continue
    if {[incr shown] <= 20} {
        fail "[file tail $sdc]: $line"
    }
}

# =====================================================================
# Macros
# =====================================================================
# Placed and fixed, inside the core, on the manufacturing grid, in a
# mirrored or plain orientation, and clear of each other.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name box
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
}

# =====================================================================
# Supplies
# =====================================================================
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more unconnected supply pins"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName]: $message"
    }
}

# =====================================================================
# Verdict
# =====================================================================
if {[llength $failures]} {
    puts "check_layout: [llength $failures] failures with [file tail $sdc]"
    exit 1
}
puts "check_layout: passed with [file tail $sdc]"
