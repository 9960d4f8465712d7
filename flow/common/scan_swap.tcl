# ---------------------------------------------------------------------
# scan_swap.tcl  Swap functional flops for their scan twins
# ---------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold voltage and keeps
# its name, so that equivalence checking pairs it with the RTL register.
# The scan enable reaches every flop here; the chains are stitched after
# global placement.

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
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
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

# Unknown flops would be left off the chains without a word
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
        error "scan_swap: $master ([$inst getName]) has no scan twin"
    }
}

utl::info FLW 901 "scan_swap: $swapped flops swapped for scan flops"
