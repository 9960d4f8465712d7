# ---------------------------------------------------------------------
# scan_swap.tcl  Swap the top's flops for scan flops
# ---------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold voltage and keeps
# its name, so that equivalence checking pairs it with the RTL register.
# The reset synchronizers keep their flops with an asynchronous clear,
# which have no scan twin and stay off the chains.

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
set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
        if {![string match DFFASRHQN* $master] || ![string match *reset_sync* [$inst getName]]} {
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

utl::info FLW 911 "scan_swap: $swapped flops swapped for scan flops, $kept reset synchronizer flops kept"

# Destroying the plain flops drops every timing exception that named
# them, so the constraints are read again for the scan flops.
read_sdc $::env(BLOCK_SDC)
