# -----------------------------------------------------------------------------
# tests/cases/ir_thin_arm.tcl   bad input: VDD straps cut from the arm
# -----------------------------------------------------------------------------

# Removes the VDD straps on M6 and M7, and the vias that land on them, from
# the arm below the notch of VFV_CASE_SOURCE, and writes VFV_CHECK_DB. The
# arm's cells then draw their current over the M5 straps and the rails, so
# scripts/ir_map.tcl must fail the VDD drop.

read_db $::env(VFV_CASE_SOURCE)

set block   [ord::get_db_block]
set notch_x [ord::microns_to_dbu $::env(VFV_NOTCH_X)]
set notch_y [ord::microns_to_dbu $::env(VFV_NOTCH_Y)]
set cut     {M6 M7}

# Straps that reach west of the arm keep their western part.
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box xMax] <= $notch_x || [$box yMin] >= $notch_y} continue
        if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$box getTechLayer] getName]]
        }
        if {![llength [lsearch -all -inline -regexp $layers "^([join $cut |])$"]]} continue
        if {![$box isVia] && [$box xMin] < $notch_x} {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] $notch_x [$box yMax] STRIPE
        }
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "Removed from the arm: $removed VDD shapes on or onto $cut"

write_db $::env(VFV_CHECK_DB)
