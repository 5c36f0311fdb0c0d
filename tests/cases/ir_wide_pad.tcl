# -----------------------------------------------------------------------------
# tests/cases/ir_wide_pad.tcl   bad input: one bump drawn as a 20 um pad
# -----------------------------------------------------------------------------

# Replaces the strips of the first VDD bump of VFV_CASE_SOURCE by one 20 um
# M9 square over its footprint, as the grid once drew every bump, and writes
# VFV_CHECK_DB. The pad breaks the M9 width rule, so scripts/ir_map.tcl must
# refuse the supply pins.

read_db $::env(VFV_CASE_SOURCE)
source $::env(VFV_ROOT)/scripts/bump_map.tcl

set block [ord::get_db_block]
set top   [[ord::get_db_tech] findLayer M9]
lassign [lindex [lsearch -all -inline -index 1 [vfv_bump_map] VDD] 0] name net x y x1 y1 x2 y2

set port [$block findBTerm VDD]
foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$centre_x > $x1 && $centre_x < $x2 && $centre_y > $y1 && $centre_y < $y2} {
            odb::dbBPin_destroy $pin
            break
        }
    }
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $top {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
$pin setPlacementStatus FIRM
puts "Bump $name drawn as one 20 um M9 pad"

write_db $::env(VFV_CHECK_DB)
