# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 rails on every row, M5 straps across the whole die and M6 straps
# outside the top's bands. The M6 straps are the slice's supply pins.
# Cells under a band draw their current up to 33 um of M5 to the nearest M6
# strap. The M5 straps are therefore 0.312 um wide at half the plain pitch,
# five times the metal of 0.12 um straps every 5.4 um, which held that drop
# to 2.3% against the slice's 1%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.312
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' M4 rails join the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# RAIL ENDS
# Where an M5 strap only partly covers the end of a macro's M4 rail, the
# via's M4 pad takes the rail's full 96 nm height or ends 32 to 38 nm from
# the macro's pins, which M4.W.3 and M4.S.2 forbid. The macro's rail hides
# both in the slice's DRC, but the top's DRC sees no macro shapes inside a
# slice. These vias are removed, and every rail keeps those under the
# straps that cross it whole.
set block [ord::get_db_block]
set whole_strap [expr {round($strap_width * [$block getDefUnits])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getDX] >= $whole_strap} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach box $macro_boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "RAIL ENDS removed $removed vias from M4 to M5 at the macros' rail ends"

# M3 PADS
source $::env(FLOW_DIR)/common/supply_pads.tcl
raise_supply_pads
guard_supply_pads
