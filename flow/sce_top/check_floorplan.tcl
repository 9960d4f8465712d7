# ---------------------------------------------------------------------
# check_floorplan.tcl  Holds the top layout to its floorplan and scan plan
# ---------------------------------------------------------------------
# Fails on a lane out of its row or orientation, a channel over 12 um,
# rows outside the west region and the spine, a NoC port off the west
# edge, the clock pin away from the southwest corner, a shape above M7,
# a region denser than 60%, or a top chain that mixes clocks, misses a
# scan flop, holds a reset synchronizer or ends on a first stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# =====================================================================
# Die and lanes
# =====================================================================
set width  [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$width / $height}]
if {$aspect < 1.8 || $aspect > 2.2} {
    fail [format "die %.1f x %.1f um is not near 2:1" $width $height]
}

set rows_of {lower {} upper {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_lane"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] < [$die yMax] / 2 ? "lower" : "upper"}]
    set expected [dict get {lower R0 upper MX} $row]
    if {[$inst getOrient] ne $expected} {
        fail "[$inst getName] in the $row row is [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    dict lappend rows_of $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
foreach row {lower upper} {
    set boxes [lsort -integer -index 0 [dict get $rows_of $row]]
    if {[llength $boxes] != 4} {
        fail "the $row row holds [llength $boxes] lanes, not 4"
        continue
    }
    for {set i 1} {$i < 4} {incr i} {
        set channel [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
        if {$channel < 0 || $channel > 12.0} {
            fail [format "channel %d of the %s row is %.2f um wide" $i $row $channel]
        }
    }
}
set lower [lsort -integer -index 0 [dict get $rows_of lower]]
set upper [lsort -integer -index 0 [dict get $rows_of upper]]
set west_edge  [lindex $lower 0 0]
set spine_low  [lindex [lsort -integer -index 3 $lower] end 3]
set spine_high [lindex [lsort -integer -index 2 $upper] 0 2]

# =====================================================================
# Rows
# =====================================================================
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_west  [expr {[$box xMax] <= $west_edge}]
    set in_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
    if {!$in_west && !$in_spine} {
        fail "row [$row getName] lies outside the west region and the spine"
    }
}

# =====================================================================
# Pins and layers
# =====================================================================
set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer} {
                fail "pin $name is on [$layer getName]"
            }
            if {[regexp {^(s|m)_axis_} $name]} {
                if {[$box xMin] > [$die xMin] || [$layer getName] ni {M4 M6}} {
                    fail "NoC pin $name is not on the west edge on M4 or M6"
                }
            }
            if {$name eq "clk_core"} {
                set corner [expr {hypot([um [$box xMin]], [um [$box yMin]])}]
                if {$corner > 10.0} {
                    fail [format "clk_core is %.1f um from the southwest corner" $corner]
                }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top_layer} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# =====================================================================
# Density by region
# =====================================================================
# Logic cells only: taps, fill and decap are left out.
set regions [list west [list 0 0 $west_edge [$die yMax]] spine [list $west_edge $spine_low [$die xMax] $spine_high]]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dx [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
        set dy [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + [um $dx] * [um $dy]}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set density [expr {$row_area > 0 ? 100 * $used / $row_area : 0}]
    puts [format "region %-6s %9.1f um2 of rows, %8.1f um2 of cells, %5.1f%%" $name $row_area $used $density]
    if {$density > 60.0} {
        fail [format "region %s is %.1f%% dense" $name $density]
    }
}

# =====================================================================
# Scan chains of the top
# =====================================================================
# A chain is followed from its scan_in port through buffers and
# inverters, from each flop's QN to the next SI, up to its scan_out port.
proc next_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set term [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $term eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set chained 0
foreach {clock chains} $::env(SCAN_CHAINS_BY_CLOCK) {
    foreach chain $chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set loads [next_loads [$port getNet]]
        set length 0
        set last ""
        while {1} {
            set flops [lmap load $loads { if {[lindex $load 0] ne "flop"} continue; lindex $load 1 }]
            set ports [lmap load $loads { if {[lindex $load 0] ne "port"} continue; lindex $load 1 }]
            if {[llength $flops] == 1} {
                set flop [lindex $flops 0]
                set domain [clock_port [$flop findITerm CLK]]
                if {$domain ne $clock} {
                    fail "chain $chain holds [$flop getName] on $domain"
                }
                incr length
                set last [$flop getName]
                set loads [next_loads [[$flop findITerm QN] getNet]]
                if {$length > 100000} break
                continue
            }
            if {[llength $flops] > 1} {
                fail "chain $chain forks after $last"
            } elseif {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends after $last at '$ports', not scan_out\[$chain\]"
            }
            break
        }
        if {[string match {*_sync.meta*} $last]} {
            fail "chain $chain ends on the synchronizer first stage $last"
        }
        incr chained $length
        puts "chain $chain on $clock: $length flops"
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match *reset_sync* [$inst getName]] && [string match SDF* $master]} {
        fail "reset synchronizer flop [$inst getName] is a scan flop"
    }
}
if {$chained != $scan_flops} {
    fail "the chains hold $chained flops of $scan_flops scan flops"
}

# =====================================================================
# Verdict
# =====================================================================
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
