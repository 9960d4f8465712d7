# ---------------------------------------------------------------------
# scan_swap.tcl  Swap functional flops for their scan twins
# ---------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold voltage and keeps
# its name, so that equivalence checking pairs it with the RTL register.
# The scan enable reaches every flop here; the chains are stitched after
# global placement. Flops with an asynchronous clear have no scan twin:
# they may stay off the chains only where SCAN_KEEP_FLOPS matches their
# name (the top's reset synchronizers).

set block [ord::get_db_block]
set db [ord::get_db]

# =====================================================================
# Scan enable net
# =====================================================================
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# =====================================================================
# Swap
# =====================================================================
set keep_pattern ""
if {[info exists ::env(SCAN_KEEP_FLOPS)]} {
    set keep_pattern $::env(SCAN_KEEP_FLOPS)
}

set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
        if {$keep_pattern eq "" || ![string match DFFASRHQN* $master]
                || ![string match $keep_pattern [$inst getName]]} {
            error "scan_swap: $master ([$inst getName]) has no scan twin"
        }
        incr kept
    }
}

set swapped 0
foreach inst $flops {
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [[$inst getMaster] getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 901 "scan_swap: $swapped flops swapped for scan flops, $kept flops kept off the chains"

# Destroying the plain flops drops every timing exception that named
# them, so a level whose constraints name flops reads them again.
if {[info exists ::env(SCAN_READ_SDC)] && $::env(SCAN_READ_SDC)} {
    read_sdc $::env(BLOCK_SDC)
}
