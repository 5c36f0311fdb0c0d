# -----------------------------------------------------------------------------
# flow/bumps.tcl       bump pins as M9 strips after the grid
# -----------------------------------------------------------------------------

source $::env(VFV_ROOT)/scripts/bump_map.tcl
vfv_write_bump_map $::env(RESULTS_DIR)/vfv.bumps

set block [ord::get_db_block]
set top   [[[ord::get_db] getTech] findLayer M9]

foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 904 "Supply net $name has no grid to carry its bumps."
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }
    $port setSigType $type
    $port setIoType INOUT
}

# A 20 um M9 pad breaks the 2 um width rule, so each bump is drawn as the
# M9 straps of its net inside the pad footprint. The pin boxes lie exactly on
# the straps and the package bump lands on them.
set count {VDD 0 VSS 0}
foreach bump [vfv_bump_map] {
    lassign $bump name net x y x1 y1 x2 y2
    lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] left bottom right top_edge
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    set strips 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box xMin] < $left || [$box xMax] > $right} continue
            set low  [expr {max([$box yMin], $bottom)}]
            set high [expr {min([$box yMax], $top_edge)}]
            if {$high <= $low} continue
            odb::dbBox_create $pin $top [$box xMin] $low [$box xMax] $high
            incr strips
        }
    }
    if {$strips == 0} {
        utl::error FLW 905 "Bump $name at ($x, $y) has no M9 strap of $net under its pad."
    }
    $pin setPlacementStatus FIRM
    dict incr count $net
}
utl::info FLW 903 "Bumps: [dict get $count VDD] VDD, [dict get $count VSS] VSS."
