# ---------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placed location
# ---------------------------------------------------------------------
# SCAN_ORDER picks the walk. With "strips" (the lane) the core is cut
# into SCAN_CHAINS vertical strips of equal flop count, and each chain
# runs south along the west half of its strip and back north along the
# east half, so it starts and ends near the pins on the north edge. With
# "domains" (the top) each clock gets its own chains (SCAN_CHAINS_BY_CLOCK
# pairs a clock with its chain numbers), so no shift path crosses
# domains, and a domain's flops are walked group by group in horizontal
# bands. The SDFH cells have only an inverted output, so every link
# inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# =====================================================================
# Procedures
# =====================================================================
proc find_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $port"
    }
    return $bterm
}

# Returns the net on an output pin, making one for an unused output.
proc output_net {block inst term} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$term"]
        $iterm connect $net
    }
    return $net
}

proc port_buffer {block master name input_net output_net location} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Removes the tie cell and buffers that held an unstitched output low.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# =====================================================================
# Order by strips
# =====================================================================
# Each entry of chain_orders is a chain number and its flops from
# scan_in to scan_out, each flop as {inst x y band}.
set chain_orders {}

proc strip_orders {block chains} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    if {[llength $flops] < $chains} {
        error "scan_stitch: [llength $flops] scan flops for $chains chains"
    }

    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        lappend orders $chain [concat $south $north]
    }
    return $orders
}

# =====================================================================
# Order by clock domains
# =====================================================================
# Flops behind one clock gate stay together, so that a shift path
# rarely crosses from one gated branch of the tree to another. Each
# group is walked in a serpentine over 2.7 um bands, south to north, and
# the groups follow each other from south to north.
proc domain_orders {block dbu chains_by_clock} {
    set band [expr {round(2.7 * $dbu)}]
    set chains_of [dict create {*}$chains_by_clock]
    set flops_of [dict create]
    dict for {clock chains} $chains_of {
        dict set flops_of $clock {}
    }

    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $flops_of $clock]} {
            error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
        }
        lassign [$inst getLocation] x y
        dict lappend flops_of $clock [list $inst $x $y [expr {$y / $band}]]
    }

    set orders {}
    dict for {clock chains} $chains_of {
        set flops [dict get $flops_of $clock]
        if {[llength $flops] < [llength $chains]} {
            error "scan_stitch: [llength $flops] scan flops on $clock for [llength $chains] chains"
        }

        set groups [dict create]
        foreach entry $flops {
            set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
            dict lappend groups [$clock_net getName] $entry
        }
        set ordered {}
        dict for {name members} $groups {
            set middle [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
            lappend ordered [list $middle $members]
        }

        set walk {}
        foreach group [lsort -real -index 0 $ordered] {
            set rows [lsort -integer -index 3 [lindex $group 1]]
            set band_index [lindex $rows 0 3]
            set members {}
            set forward 1
            foreach entry [concat $rows [list {NULL 0 0 -1}]] {
                if {[lindex $entry 3] != $band_index} {
                    set order [expr {$forward ? "-increasing" : "-decreasing"}]
                    lappend walk {*}[lsort -integer $order -index 1 $members]
                    set forward [expr {!$forward}]
                    set members {}
                    set band_index [lindex $entry 3]
                }
                lappend members $entry
            }
        }

        set count [llength $walk]
        set total [llength $chains]
        for {set part 0} {$part < $total} {incr part} {
            lappend orders [lindex $chains $part] \
                [lrange $walk [expr {$part * $count / $total}] [expr {($part + 1) * $count / $total - 1}]]
        }
    }
    return $orders
}

switch $::env(SCAN_ORDER) {
    strips  { set chain_orders [strip_orders $block $::env(SCAN_CHAINS)] }
    domains { set chain_orders [domain_orders $block $dbu $::env(SCAN_CHAINS_BY_CLOCK)] }
    default { error "scan_stitch: SCAN_ORDER is '$::env(SCAN_ORDER)', not strips or domains" }
}

# =====================================================================
# Stitch
# =====================================================================
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# Generated by flow/common/scan_stitch.tcl: chain, position from scan_in, flop"

foreach {chain order} $chain_orders {
    # No chain may end on a synchronizer's first stage, which would
    # then drive a scan output directly.
    set last [expr {[llength $order] - 1}]
    set tail $last
    while {$tail > 0 && [string match {*_sync.meta*} [[lindex $order $tail 0] getName]]} {
        incr tail -1
    }
    if {$tail != $last} {
        set moved [lindex $order $tail]
        set order [lreplace $order $tail $tail]
        lappend order $moved
    }

    # Scan input through a port buffer beside the first flop
    set input_port [find_port $block "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $input_net
    }
    lassign [lindex $order 0] head_inst head_x head_y
    set link [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer $block $buffer_master "scan_in_${chain}_buffer" $input_net $link [list $head_x $head_y]

    set position 0
    foreach entry $order {
        set inst [lindex $entry 0]
        puts $record "$chain [incr position] [$inst getName]"
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $link
        set link [output_net $block $inst QN]
    }

    # Scan output through a port buffer beside the last flop
    set output_port [find_port $block "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
        $output_port disconnect
        remove_dead_driver $old_net
    }
    lassign [lindex $order end] tail_inst tail_x tail_y
    set output_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    $output_port connect $output_net
    port_buffer $block $buffer_master "scan_out_${chain}_buffer" $link $output_net [list $tail_x $tail_y]

    utl::info FLW 902 "scan_stitch: chain $chain holds [llength $order] flops"
}
close $record

# =====================================================================
# Scan enable tree
# =====================================================================
# Where SCAN_ENABLE_TREE gives the fanouts of leaf and trunk buffers,
# scan_en gets a two-level tree of buffers over neighbouring flops. Left
# as one net, repair splits it within the cell limits only, and the
# shift-mode hold repair then sees uneven slew and skew.
proc buffer_loads {pins size name} {
    set pins [lsort -real -index 1 $pins]
    set groups [expr {int(ceil([llength $pins] / double($size)))}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set per_column [expr {int(ceil([llength $pins] / double($columns)))}]
    set inputs {}
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lsort -real -index 2 [lrange $pins [expr {$column * $per_column}] \
            [expr {($column + 1) * $per_column - 1}]]]
        for {set first 0} {$first < [llength $strip]} {incr first $size} {
            set group [lrange $strip $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
                -load_pins [lmap pin $group {lindex $pin 0}] -location [list $x $y] \
                -buffer_name ${name}_$index -net_name ${name}_$index]
            lappend inputs [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
            incr index
        }
    }
    return $inputs
}

# Timing-driven placement may already have split the net, so each part
# gets its own tree.
if {[info exists ::env(SCAN_ENABLE_TREE)]} {
    lassign $::env(SCAN_ENABLE_TREE) leaf_fanout trunk_fanout
    set enable_nets {}
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        dict lappend enable_nets [get_full_name [get_nets -of_objects $pin]] \
            [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set part 0
    dict for {net loads} $enable_nets {
        if {[llength $loads] <= $leaf_fanout} continue
        set leaves [buffer_loads $loads $leaf_fanout scan_en_${part}_leaf]
        set trunks [buffer_loads $leaves $trunk_fanout scan_en_${part}_trunk]
        utl::info FLW 903 "scan_stitch: $net drives [llength $trunks] trunk and [llength $leaves] leaf buffers"
        incr part
    }
}

# New buffers need their supply pins joined to the grid nets
global_connect
