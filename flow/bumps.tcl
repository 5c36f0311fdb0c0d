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

# -----------------------------------------------------------------------------
# M9 under each bump
# -----------------------------------------------------------------------------

# The grid's M9 straps of both rails interleave at 3.2 um, so a 20 um pad
# footprint would cover the other rail. Every M9 strap is cut back 1.2 um
# clear of the footprint (M9 wide-metal spacing is 1 um), and the footprint
# gets strips of the bump's own net on a 3.2 um pitch centred on the bump,
# joined to that net's M8 straps below. A cut piece left without a V8 cut
# is dropped.
set m8        [[[ord::get_db] getTech] findLayer M8]
set clearance [ord::microns_to_dbu 1.2]
set strip     [ord::microns_to_dbu 2.0]
set step      [ord::microns_to_dbu 3.2]

proc vfv_layer_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

proc vfv_v8_cuts {net} {
    set cuts {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [string match via8_9_* [[$box getBlockVia] getName]]} {
                lappend cuts $box
            }
        }
    }
    return $cuts
}

set v8_via NULL
foreach cut [vfv_v8_cuts [$block findNet VDD]] {
    set v8_via [$cut getBlockVia]
    break
}
if {$v8_via eq "NULL"} {
    utl::error FLW 906 "No M8 to M9 via in the grid to join the bump strips."
}

foreach bump [vfv_bump_map] {
    lassign $bump name net_name x y x1 y1 x2 y2
    lassign [lmap value [list $x $y $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] \
        centre_x centre_y left bottom right top_edge
    set cut_left   [expr {$left - $clearance}]
    set cut_right  [expr {$right + $clearance}]
    set cut_bottom [expr {$bottom - $clearance}]
    set cut_top    [expr {$top_edge + $clearance}]

    # cut back both rails
    foreach rail {VDD VSS} {
        set net [$block findNet $rail]
        foreach cut [vfv_v8_cuts $net] {
            if {[$cut xMax] > $cut_left && [$cut xMin] < $cut_right
                && [$cut yMax] > $cut_bottom && [$cut yMin] < $cut_top} {
                odb::dbSBox_destroy $cut
            }
        }
        set cuts [vfv_v8_cuts $net]
        foreach box [vfv_layer_boxes $net $top] {
            if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right
                || [$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} continue
            set wire [$box getSWire]
            set pieces [list [list [$box yMin] $cut_bottom] [list $cut_top [$box yMax]]]
            set box_left  [$box xMin]
            set box_right [$box xMax]
            set shape     [$box getWireShapeType]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                lassign $piece low high
                if {$high - $low < $strip} continue
                set joined 0
                foreach cut $cuts {
                    if {[$cut xMin] >= $box_left && [$cut xMax] <= $box_right
                        && [$cut yMin] >= $low && [$cut yMax] <= $high} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    odb::dbSBox_create $wire $top $box_left $low $box_right $high $shape
                }
            }
        }
    }

    # strips of the bump's net, joined to its M8 straps
    set net  [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set m8_straps [vfv_layer_boxes $net $m8]
    set strips 0
    for {set offset [expr {-$step * 3}]} {$offset <= $step * 3} {incr offset $step} {
        set strip_left  [expr {$centre_x + $offset - $strip / 2}]
        set strip_right [expr {$strip_left + $strip}]
        if {$strip_left < $left || $strip_right > $right} continue
        odb::dbSBox_create $wire $top $strip_left $bottom $strip_right $top_edge STRIPE
        incr strips
        foreach strap $m8_straps {
            if {[$strap yMin] < $bottom || [$strap yMax] > $top_edge} continue
            if {[$strap xMin] > $strip_left || [$strap xMax] < $strip_right} continue
            odb::dbSBox_create $wire $v8_via [expr {$centre_x + $offset}] \
                [expr {([$strap yMin] + [$strap yMax]) / 2}] STRIPE
        }
    }
    utl::info FLW 907 "Bump $name: $strips M9 strips of $net_name."
}

# -----------------------------------------------------------------------------
# Bump pins
# -----------------------------------------------------------------------------

# A 20 um M9 pad breaks the 2 um width rule, so each bump is drawn as the
# M9 strips of its net inside the pad footprint. The pin boxes lie exactly on
# the strips and the package bump lands on them.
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
