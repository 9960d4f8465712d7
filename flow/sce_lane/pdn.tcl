# ---------------------------------------------------------------------
# pdn.tcl  Lane power grid, M1 rails to M6 straps
# ---------------------------------------------------------------------

# =====================================================================
# Supplies
# =====================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Standard-cell grid
# =====================================================================
# The M6 straps are the lane's supply pins, which the top joins from M7.
# The grid stops at M6, so the V6 cut pitch of the stock M6 to M7 vias
# does not arise here; the top's connection needs its own -cut_pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The floorplan sets the M5 offset, which keeps the straps clear of the
# macro edges that carry pins.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =====================================================================
# SRAM grid
# =====================================================================
# The SRAM supply pins are M4 bars across the macro. The M5 straps of
# the core grid run over the macro, which leaves M5 and M6 free, and
# drop vias onto every bar they cross.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M5}
