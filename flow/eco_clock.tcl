# -----------------------------------------------------------------------------
# flow/eco_clock.tcl   SRAM clock slew and skew in the routed ECO
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Cells and nets changed here, for the legalisation and reroute that follow
set ::vfv_eco_clock_insts {}
set ::vfv_eco_clock_nets  {}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set handle [open $::env(VFV_SDC_FUNC)]
set found [regexp -line {^\s*set_max_transition\s+-clock_path\s+(\S+)} [read $handle] -> slew_limit]
close $handle
if {!$found} {
    utl::error FLW 970 "$::env(VFV_SDC_FUNC) sets no clock-path slew limit."
}

# The same 10 ps as the tree stage leaves for the routed wires, since every
# net changed here is routed again.
set slew_target       [expr {$slew_limit - 10.0}]
set routing_margin    10.0
set setup_margin      $::env(SETUP_SLACK_MARGIN)
set hold_margin       $::env(HOLD_SLACK_MARGIN)
set ::vfv_hold_scene  ff
set buffer_sizes      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delay_cell        $::env(VFV_CTS_DELAY_CELL)

# The global route stage no longer sees the floorplan's macro halo, which
# is 1.08 um there.
set ::vfv_halo        [ord::microns_to_dbu [expr {[info exists ::env(MACRO_PLACE_HALO)] ? [lindex $::env(MACRO_PLACE_HALO) 0] : 1.08}]]

set delay_master [$db findMaster $delay_cell]
if {$delay_master eq "NULL"} {
    utl::error FLW 971 "Clock delay cell $delay_cell not in the libraries."
}
if {[catch {sta::find_scene $::vfv_hold_scene} scene] || $scene in {"" NULL}} {
    utl::error FLW 971 "No $::vfv_hold_scene corner loaded for the SRAM hold check."
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# A changed net is estimated alone on the tree's M5 wire model, and every
# other net keeps what it had. On a routed database the source goes back to
# global routing, which the repair after this script expects. The M5 model
# read leaf nets at about 40% of their global-route slew (34 to 42 ps
# against 81 to 106 ps on run D's global-route database), so its slews are
# optimistic and the slew moves are left out at global route. The timer does
# not see a net estimated alone, so every delay is computed again.
set_wire_rc -clock -layer M5

proc vfv_estimate {net_names} {
    est::set_parasitics_src placement
    foreach name $net_names {
        est::estimate_parasitic_net [get_nets $name]
    }
    if {[grt::have_routes]} {
        est::set_parasitics_src global_routing
    }
    sta::delays_invalid
    sta::worst_slack_cmd max
}

proc vfv_slew {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}
}

proc vfv_term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# worst slew at the loads of a net
proc vfv_net_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set worst [expr {max($worst, [vfv_slew [vfv_term_name $term]])}]
        }
    }
    return $worst
}

proc vfv_distance {from to} {
    lassign [$from getAvgXY] found from_x from_y
    lassign [$to getAvgXY] found to_x to_y
    ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# worst slack of the first path found, in ps, or an empty string
proc vfv_worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# setup into the inputs, setup out of the read data and hold at the inputs
proc vfv_sram_slacks {sram} {
    set name   [$sram getName]
    set inputs [get_pins -filter "direction == input" $name/*]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $name/clk]
    set inputs [get_pins $inputs]
    set slacks [list [vfv_worst -to $inputs -path_delay max] \
                     [vfv_worst -from [get_cells $name] -path_delay max] \
                     [vfv_worst -to $inputs -path_delay min -scenes $::vfv_hold_scene]]
    if {"" in $slacks} {
        utl::error FLW 972 "$name: no timed path into its inputs or out of its read data."
    }
    return $slacks
}

proc vfv_arrival {pin_name} {
    get_property [sta::find_pin $pin_name] arrival_max_rise
}

# Placement point just outside the macro edge that holds the pin
proc vfv_beside_pin {pin} {
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set offset [expr {$::vfv_halo + [ord::microns_to_dbu 1.0]}]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set x [expr {[$box xMin] - $offset}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset}] }
        3 { set y [expr {[$box yMax] + $offset}] }
    }
    return [list $x $y]
}

# Free row sites nearest a point, within a window in um, as the lower left
# corner and orientation of the cell, or an empty list. A cell placed here is
# legal already, so that the legalisation after this script leaves it in place.
proc vfv_free_spot {master x y window} {
    set x      [expr {int($x)}]
    set y      [expr {int($y)}]
    set block  [ord::get_db_block]
    set width  [$master getWidth]
    set height [$master getHeight]
    set window [ord::microns_to_dbu $window]
    set cells {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $window - $width || [$box xMin] > $x + $window + $width ||
            [$box yMax] < $y - $window - $height || [$box yMin] > $y + $window + $height} continue
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y + $height / 2 - $y) > $window} continue
        set site [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set taken {}
        foreach cell $cells {
            lassign $cell x_min y_min x_max y_max
            if {$y_max > $row_y && $y_min < $row_y + $height} { lappend taken [list $x_min $x_max] }
        }
        set window_end [expr {min($row_end, $x + $window)}]
        lappend taken [list $window_end $window_end]
        set gap_start [expr {max($row_x, $x - $window)}]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span x_min x_max
            set wanted [expr {max($gap_start, min($x - $width / 2, $x_min - $width))}]
            set spot [expr {$row_x + int(ceil(double($wanted - $row_x) / $site)) * $site}]
            if {$spot + $width <= $x_min} {
                set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $spot $row_y [$row getOrient]]
                }
            }
            set gap_start [expr {max($gap_start, $x_max)}]
            if {$x_min >= $window_end} break
        }
    }
    if {$best eq "" || [lindex $best 0] > 2 * $window} {
        return {}
    }
    return [lrange $best 1 end]
}

proc vfv_place {inst spot} {
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc vfv_buffer_rank {name} {
    if {![regexp {^BUFx(\d+)(f?)_} $name -> drive fast]} {
        return 0
    }
    expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}
}

proc vfv_changed {insts nets} {
    foreach inst $insts {
        if {$inst ni $::vfv_eco_clock_insts} { lappend ::vfv_eco_clock_insts $inst }
    }
    foreach net $nets {
        if {$net ni $::vfv_eco_clock_nets} { lappend ::vfv_eco_clock_nets $net }
    }
}

# -----------------------------------------------------------------------------
# SRAM clock nets
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        lappend srams $inst
    }
}
if {![llength $srams]} {
    utl::error FLW 973 "No SRAM clock pin found."
}

# sram name -> own buffer, or NULL where the pin sits on a shared net
set own_buffers {}
foreach sram $srams {
    set net [[$sram findITerm clk] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        utl::error FLW 973 "[$sram getName]: clock pin not driven."
    }
    set driver [[$net getFirstOutput] getInst]
    set loads [llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]]
    if {$loads == 1 && [string match BUF* [[$driver getMaster] getName]]} {
        dict set own_buffers [$sram getName] $driver
    } else {
        dict set own_buffers [$sram getName] NULL
    }
}
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Worst pins first. A pin over the target takes, in this order, a stronger
# SLVT clock buffer and then a buffer moved toward the pin, at the first of
# four steps that brings the pin under the target while the branch net stays
# under the target or its own slew before the move.
set order [lsort -real -decreasing -index 1 [lmap sram $srams {
    list $sram [vfv_slew [$sram getName]/clk]
}]]

if {[info exists ::vfv_clock_slew_moves] && !$::vfv_clock_slew_moves} {
    set order {}
    utl::info FLW 978 "SRAM clock pin slew: moves left out."
}
foreach entry $order {
    lassign $entry sram slew
    set name   [$sram getName]
    set pin    [$sram findITerm clk]
    set buffer [dict get $own_buffers $name]
    if {$buffer eq "NULL"} {
        utl::info FLW 974 [format "%-28s slew %5.1f ps, pin on a shared net, kept" $name $slew]
        continue
    }
    set output     [$buffer findITerm Y]
    set branch     [[$buffer findITerm A] getNet]
    set input_slew [vfv_slew [$buffer getName]/A]
    set length     [vfv_distance $output $pin]
    set cell       [[$buffer getMaster] getName]
    set figures    [format "%-28s slew %5.1f ps, %s, %4.1f um, input %4.1f ps" $name $slew \
                       [string map {_ASAP7_75t_SL ""} $cell] $length $input_slew]
    if {$slew <= $slew_target} {
        utl::info FLW 974 "$figures, kept"
        continue
    }
    if {$input_slew > $slew_target} {
        utl::warn FLW 975 "$figures, input over $slew_target ps, so the branch [$branch getName] needs the fix"
        continue
    }
    set nets [list [[$pin getNet] getName] [$branch getName]]
    set actions {}

    foreach size $buffer_sizes {
        if {$slew <= $slew_target || [vfv_buffer_rank $size] <= [vfv_buffer_rank [[$buffer getMaster] getName]]} continue
        $buffer swapMaster [$db findMaster $size]
        vfv_estimate $nets
        set slew [vfv_slew $name/clk]
        lappend actions [format "%s %.1f ps" [string map {_ASAP7_75t_SL ""} $size] $slew]
    }

    if {$slew > $slew_target} {
        lassign [$output getAvgXY] found start_x start_y
        lassign [$buffer getLocation] home_x home_y
        set home [list $home_x $home_y [$buffer getOrient]]
        lassign [vfv_beside_pin $pin] end_x end_y
        set branch_slew  [vfv_net_slew $branch]
        set branch_limit [expr {max($slew_target, $branch_slew)}]
        set best [list $slew $home $branch_slew]
        foreach step {0.25 0.5 0.75 1.0} {
            set x [expr {$start_x + $step * ($end_x - $start_x)}]
            set y [expr {$start_y + $step * ($end_y - $start_y)}]
            $buffer setLocation {*}[lrange $home 0 1]
            set spot [vfv_free_spot [$buffer getMaster] $x $y 15.0]
            if {![llength $spot]} continue
            vfv_place $buffer $spot
            vfv_estimate $nets
            set slew        [vfv_slew $name/clk]
            set branch_slew [vfv_net_slew $branch]
            if {$branch_slew > $branch_limit} continue
            if {$slew < [lindex $best 0]} {
                set best [list $slew $spot $branch_slew]
            }
            if {$slew <= $slew_target} break
        }
        lassign $best slew location branch_slew
        vfv_place $buffer $location
        vfv_estimate $nets
        if {$location ne $home} {
            lappend actions [format "moved %.1f um, branch %.1f ps" \
                [ord::dbu_to_microns [expr {abs([lindex $location 0] - $home_x) + abs([lindex $location 1] - $home_y)}]] \
                $branch_slew]
        }
    }

    if {[llength $actions]} {
        vfv_changed [list [$buffer getName]] $nets
    } else {
        lappend actions "no step helps"
    }
    if {$slew <= $slew_target} {
        utl::info FLW 974 [format "%s, %s, now %.1f ps" $figures [join $actions ", "] $slew]
    } else {
        utl::warn FLW 975 [format "%s, %s, still %.1f ps" $figures [join $actions ", "] $slew]
    }
}

# -----------------------------------------------------------------------------
# SRAM clock skew
# -----------------------------------------------------------------------------

# Where the SRAM inputs miss setup and its read data has slack to spare, the
# SRAM clock is delayed by the stages that balance the two, less a margin for
# the routes. The stages are the tree's delay buffer, inserted at the SRAM
# pin, so that the branch net keeps its parasitics and the other SRAMs on it
# keep their clock. They go on the free sites nearest the pin within 30 um,
# because the hold buffers of the SRAM inputs can fill its channel. A stage
# that takes hold at the inputs under the margin at FF, or the pin over the
# slew target, is taken out again.
foreach sram $srams {
    set name   [$sram getName]
    set pin    [$sram findITerm clk]
    lassign [vfv_sram_slacks $sram] setup_in setup_out hold_in
    set figures [format "%-28s setup in %6.1f out %6.1f ps, hold %5.1f ps at FF" $name $setup_in $setup_out $hold_in]
    set wanted [expr {($setup_out - $setup_in) / 2.0 - $routing_margin}]
    if {$setup_in >= $setup_margin || $wanted <= 0.0} {
        utl::info FLW 976 "$figures, kept"
        continue
    }
    if {$hold_in <= $hold_margin} {
        utl::info FLW 976 "$figures, kept, no hold room"
        continue
    }
    if {[dict get $own_buffers $name] eq "NULL"} {
        utl::info FLW 976 "$figures, kept, pin on a shared net"
        continue
    }

    set start [vfv_arrival $name/clk]
    set added 0.0
    set stages 0
    set stage 15.0
    set slacks [list $setup_in $setup_out $hold_in]
    set reason "less than half a stage to gain"
    lassign [vfv_beside_pin $pin] x y
    while {$wanted - $added >= $stage / 2.0} {
        set spot [vfv_free_spot $delay_master $x $y 30.0]
        if {![llength $spot]} {
            set reason "no free site for a stage"
            break
        }
        set feed  [$pin getNet]
        set index 1
        while {[$block findInst ${name}_clkdelay$index] ne "NULL" || [$block findNet ${name}_clkdelay_net$index] ne "NULL"} {
            incr index
        }
        set delay [odb::dbInst_create $block $delay_master ${name}_clkdelay$index]
        set net   [odb::dbNet_create $block ${name}_clkdelay_net$index]
        $net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $pin connect $net
        vfv_place $delay $spot
        vfv_estimate [list [$feed getName] [$net getName]]

        set trial [vfv_sram_slacks $sram]
        set slew  [vfv_slew $name/clk]
        if {[lindex $trial 2] < $hold_margin || $slew > $slew_target} {
            $pin connect $feed
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            vfv_estimate [list [$feed getName]]
            set reason [expr {$slew > $slew_target ? "one stage more breaks slew" : "one stage more breaks hold"}]
            break
        }
        set slacks $trial
        incr stages
        set now [vfv_arrival $name/clk]
        set stage [expr {max(1.0, $now - $start - $added)}]
        set added [expr {$now - $start}]
        vfv_changed [list [$delay getName]] [list [$feed getName] [$net getName]]
    }

    lassign $slacks setup_in setup_out hold_in
    if {$stages} {
        utl::info FLW 976 [format "%s, %d x %s, %.1f ps later, now in %.1f out %.1f hold %.1f ps, slew %.1f ps" \
            $figures $stages [string map {_ASAP7_75t_SL ""} $delay_cell] $added $setup_in $setup_out $hold_in \
            [vfv_slew $name/clk]]
    } else {
        utl::info FLW 976 "$figures, kept, $reason"
    }
}

utl::info FLW 977 "SRAM clocks: [llength $::vfv_eco_clock_insts] cells and [llength $::vfv_eco_clock_nets] nets changed."
