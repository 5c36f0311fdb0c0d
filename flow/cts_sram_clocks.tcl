# -----------------------------------------------------------------------------
# flow/cts_sram_clocks.tcl  SRAM clock pins back on the register tree
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $::env(VFV_CTS_SRAM_CELL)]

# -----------------------------------------------------------------------------
# Sites of the SRAM clock buffers
# -----------------------------------------------------------------------------

# Each SRAM clock buffer draws about 30 uW at the workload, as much as its leaf
# driver. Put beside the leaf driver, the four buffers of one leaf were
# legalized into four adjacent rows at the end of a channel (run N), two to a
# VSS rail, and the static drop there on VSS read 18.0 mV (2.57%) against
# 2.4%, where the rows around read 14 to 15 mV. So each buffer is kept
# VFV_CTS_SRAM_SPACING um (centre to centre) from every other SRAM clock
# buffer and from every leaf driver that feeds one.
# Taken down the leaf driver's column regardless of where its SRAM lies
# (run P), rate bank 3's buffer stood 21.6 um from its leaf driver on the
# side away from the bank's clock pin; its output wire took two slew split
# buffers, and at FF the bank was clocked 101 ps after the register
# launching its address, 10.3 ps short of hold. The leaf driver of rate
# banks 2 and 3 and dialog ways 2 and 3 stands in a channel 6 um wide, with
# room for few buffers at that spacing, and the clock pins of dialog way 3
# and rate bank 3 face the next channel east. So the candidates are the
# points of a grid of half the spacing within VFV_CTS_SRAM_REACH um of the
# leaf driver, in the core, clear of every macro and its halo and far enough
# from the buffers already placed, and the one nearest the SRAM's clock pin
# is taken, unless it lies farther from that pin than the leaf driver does
# by more than a spacing; then the same grid around the clock pin is
# searched for the point nearest the leaf driver. The legalizer places it.
# The project's IR map at 1.0 times the peak (scripts/ir_map.tcl) read VSS
# 15.4 mV on run N's final database, 4.5 mV of it in M4 to M1 and their vias,
# and 12.9 mV (2.5 mV there) with the four buffers moved 3.2 to 18.4 um down
# the channel, 4.9 to 5.7 um apart.
# This file is sourced inside a procedure of the flow, so what its own
# procedures share is global.
set ::vfv_sram_spacing [ord::microns_to_dbu $::env(VFV_CTS_SRAM_SPACING)]
set ::vfv_sram_reach   [ord::microns_to_dbu $::env(VFV_CTS_SRAM_REACH)]
set ::vfv_sram_core    [$block getCoreArea]
set macro_halo         [ord::microns_to_dbu $::env(VFV_MACRO_HALO)]
set ::vfv_sram_macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::vfv_sram_macros [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                                  [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}
set ::vfv_sram_width  [$sram_master getWidth]
set ::vfv_sram_height [$sram_master getHeight]
set ::vfv_sram_taken {}

proc vfv_sram_site_free {x y} {
    set core    $::vfv_sram_core
    set w       $::vfv_sram_width
    set h       $::vfv_sram_height
    set spacing $::vfv_sram_spacing
    set x1 [expr {$x + $w}]
    set y1 [expr {$y + $h}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $::vfv_sram_macros {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
            return 0
        }
    }
    foreach taken $::vfv_sram_taken {
        lassign $taken tx ty
        if {hypot($x - $tx, $y - $ty) < $spacing} {
            return 0
        }
    }
    return 1
}

# the free point of the grid within reach of (x0, y0) that lies nearest
# (x1, y1), as {distance x y}, or empty
proc vfv_sram_nearest {x0 y0 reach x1 y1} {
    set step  [expr {$::vfv_sram_spacing / 2}]
    set count [expr {$reach / $step}]
    set best  {}
    for {set i -$count} {$i <= $count} {incr i} {
        for {set j -$count} {$j <= $count} {incr j} {
            set dx [expr {$i * $step}]
            set dy [expr {$j * $step}]
            if {hypot($dx, $dy) > $reach} continue
            set x [expr {$x0 + $dx}]
            set y [expr {$y0 + $dy}]
            if {![vfv_sram_site_free $x $y]} continue
            set distance [expr {abs($x - $x1) + abs($y - $y1)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

# The site of one SRAM clock buffer: near its leaf driver, on the side of
# its SRAM's clock pin, unless every free site there lies farther from the
# pin than the leaf driver plus one spacing; then near the pin, on the side
# of the leaf driver; and only where neither has a free site, farther from
# the leaf driver, a spacing at a time, with a warning.
proc vfv_sram_site {leaf_x leaf_y pin_x pin_y} {
    set reach   $::vfv_sram_reach
    set spacing $::vfv_sram_spacing
    set leaf_to_pin [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    set best [vfv_sram_nearest $leaf_x $leaf_y $reach $pin_x $pin_y]
    if {$best ne "" && [lindex $best 0] <= $leaf_to_pin + $spacing} {
        return [lrange $best 1 2]
    }
    set near_pin [vfv_sram_nearest $pin_x $pin_y $reach $leaf_x $leaf_y]
    if {$near_pin ne ""} {
        return [lrange $near_pin 1 2]
    }
    if {$best ne ""} {
        return [lrange $best 1 2]
    }
    for {set far [expr {$reach + $spacing}]} {$far <= 24 * $spacing} {incr far $spacing} {
        set best [vfv_sram_nearest $leaf_x $leaf_y $far $pin_x $pin_y]
        if {$best ne ""} {
            utl::warn FLW 908 [format "no free site within %.1f um of the leaf driver at (%.2f, %.2f) um or of the SRAM clock pin, taken within %.1f um" \
                [ord::dbu_to_microns $reach] [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y] \
                [ord::dbu_to_microns $far]]
            return [lrange $best 1 2]
        }
    }
    return {}
}

# An SRAM clock pin loads 25 fF, more than a whole leaf of registers, so it
# gets a buffer of its own, driven from the input of the leaf driver of the
# nearest register that shared the SRAM's clock net, so the SRAM is clocked
# with that leaf and the leaf keeps its own load. The buffer is placed near
# the leaf driver or near its SRAM, as above. Put at the SRAM pin, its input
# wire lengthened the branch net by up to 40 um a macro, and the branch
# feeding four SRAMs reached 185 ps of slew at SS. A BUFx12f there drove its 25 fF and up to 37 um of wire at
# 98 ps on the placement estimate (explore e16), hence the BUFx24.
dict for {name source} $::vfv_sram_clocks {
    lassign $source net_name registers
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    set best {}
    foreach register $registers {
        set clock_pin [[$block findInst $register] findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$clock_pin getNet]]
        }
    }
    if {$best eq ""} {
        utl::warn FLW 906 "$name: no register shared $net_name, so it stays on that net"
        $pin connect [$block findNet $net_name]
        continue
    }
    lassign $best distance leaf_net

    set leaf_driver [$leaf_net getFirstOutput]
    set leaf_buffer [expr {$leaf_driver eq "NULL" ? "NULL" : [$leaf_driver getInst]}]
    if {$leaf_buffer eq "NULL" || ![[$leaf_buffer getMaster] isCore] ||
        ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        $pin connect $leaf_net
        utl::info FLW 907 [format "%s on leaf %s, %.1f um from its register" $name \
            [$leaf_net getName] [ord::dbu_to_microns $distance]]
        continue
    }

    set branch_net [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_master ${name}_clkbuf]
    set sram_net [odb::dbNet_create $block ${name}_clk]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    if {[lsearch -exact $::vfv_sram_taken [list $leaf_x $leaf_y]] < 0} {
        lappend ::vfv_sram_taken [list $leaf_x $leaf_y]
    }
    set site [vfv_sram_site $leaf_x $leaf_y $pin_x $pin_y]
    if {$site eq ""} {
        utl::error FLW 994 "$name: no site $::env(VFV_CTS_SRAM_SPACING) um clear of the other SRAM clock buffers"
    }
    lassign $site x y
    lappend ::vfv_sram_taken $site
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 907 [format "%s on its own %s from %s, %.1f um from its register, at (%.2f, %.2f) um, %.1f um from the leaf driver, %.1f um from its clock pin" \
        $name [$sram_master getName] [$branch_net getName] [ord::dbu_to_microns $distance] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {int(round(hypot($x - $leaf_x, $y - $leaf_y)))}]] \
        [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}
