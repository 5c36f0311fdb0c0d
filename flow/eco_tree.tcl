# -----------------------------------------------------------------------------
# flow/eco_tree.tcl    clock tree slew and port register arrival
# -----------------------------------------------------------------------------

# Sourced after flow/eco_clock.tcl, whose helpers and limits it uses.

set block [ord::get_db_block]
set port_window [expr {$::env(VFV_CTS_PORT_WINDOW) - $routing_margin}]

proc vfv_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# first cell above a clock net that is not a buffer, or "port"
proc vfv_gate_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![vfv_is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc vfv_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Tree slew
# -----------------------------------------------------------------------------

# A tree net with a load over the target has its buffer moved toward the
# centre of its loads, at the first of four steps that brings the worst load
# under the target while the buffer's input net stays under the target or its
# own slew before. The stage count stays as it is, so the subtree's arrival
# moves by a few picoseconds only. SRAM clock nets were taken above.
set moved 0
set still 0
set slow {}
foreach net [vfv_clock_nets] {
    if {[$net getName] in $::vfv_eco_clock_nets} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![vfv_is_buffer [$driver getInst]]} continue
    set worst [vfv_net_slew $net]
    if {$worst > $slew_target} {
        lappend slow [list $net $worst]
    }
}

set moves [expr {![info exists ::vfv_clock_slew_moves] || $::vfv_clock_slew_moves}]
if {!$moves} {
    utl::info FLW 979 "Tree slew: [llength $slow] nets over [format %.0f $slew_target] ps, moves left out."
    set slow {}
}
foreach entry [lsort -real -decreasing -index 1 $slow] {
    lassign $entry net slew
    set buffer [[$net getFirstOutput] getInst]
    set branch [[$buffer findITerm A] getNet]
    set nets   [list [$net getName] [$branch getName]]
    set x 0
    set y 0
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [$term getAvgXY] found term_x term_y
        incr x $term_x
        incr y $term_y
        incr count
    }
    set end_x [expr {$x / $count}]
    set end_y [expr {$y / $count}]
    lassign [[$buffer findITerm Y] getAvgXY] found start_x start_y
    lassign [$buffer getLocation] home_x home_y
    set home [list $home_x $home_y [$buffer getOrient]]
    set branch_slew  [vfv_net_slew $branch]
    set branch_limit [expr {max($slew_target, $branch_slew)}]
    set best [list $slew $home $branch_slew]
    foreach step {0.25 0.5 0.75 1.0} {
        set to_x [expr {$start_x + $step * ($end_x - $start_x)}]
        set to_y [expr {$start_y + $step * ($end_y - $start_y)}]
        $buffer setLocation $home_x $home_y
        set spot [vfv_free_spot [$buffer getMaster] $to_x $to_y 15.0]
        if {![llength $spot]} continue
        vfv_place $buffer $spot
        vfv_estimate $nets
        set new_slew    [vfv_net_slew $net]
        set branch_slew [vfv_net_slew $branch]
        if {$branch_slew > $branch_limit} continue
        if {$new_slew < [lindex $best 0]} {
            set best [list $new_slew $spot $branch_slew]
        }
        if {$new_slew <= $slew_target} break
    }
    lassign $best new_slew location branch_slew
    vfv_place $buffer $location
    vfv_estimate $nets
    set figures [format "%-40s slew %5.1f ps" [$buffer getName] $slew]
    if {$location eq $home} {
        utl::warn FLW 981 "$figures, no step helps"
        incr still
        continue
    }
    vfv_changed [list [$buffer getName]] $nets
    incr moved
    set distance [ord::dbu_to_microns [expr {abs([lindex $location 0] - $home_x) + abs([lindex $location 1] - $home_y)}]]
    if {$new_slew <= $slew_target} {
        utl::info FLW 980 [format "%s, moved %.1f um, now %.1f ps, input net %.1f ps" $figures $distance $new_slew $branch_slew]
    } else {
        utl::warn FLW 981 [format "%s, moved %.1f um, still %.1f ps, input net %.1f ps" $figures $distance $new_slew $branch_slew]
        incr still
    }
}
if {$moves} {
    utl::info FLW 982 "Tree slew: [llength $slow] nets over [format %.0f $slew_target] ps, $moved buffers moved, $still nets still over."
}

# -----------------------------------------------------------------------------
# Port register arrival
# -----------------------------------------------------------------------------

# Port registers are those timed from an input or to an output port. One of
# clk's lay behind a slew split buffer 59 um away and took its clock 77 ps
# after the mean (run D, against 44 ps). A port flop farther from the mean
# than the flow's port window moves to the nearest buffered net of the same
# clock gate whose registers arrive near the mean, and stays there only if
# its own arrival then lies within the window less the routing margin. Clock
# gates are left where they are.
proc vfv_clock_pin {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
            return $term
        }
    }
    foreach name {CLK clk} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
    return NULL
}

proc vfv_inst_of_pin {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        return NULL
    }
    $term getInst
}

set port_registers {}
foreach port [get_ports -filter "direction == output"] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 64 -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[catch {vfv_inst_of_pin $start} inst] || $inst eq "NULL"} continue
        dict set port_registers [$inst getName] 1
    }
}
foreach port [get_ports -filter "direction == input"] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 4096 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {[catch {vfv_inst_of_pin $end} inst] || $inst eq "NULL"} continue
        dict set port_registers [$inst getName] 1
    }
}

# clock gate of each port register, and the arrival mean of each clock
set arrivals {}
set sums {}
foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]]} continue
    set term [vfv_clock_pin $inst]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set pin_name [vfv_term_name $term]
    set arrival [vfv_arrival $pin_name]
    set net [$term getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![vfv_is_buffer $driver] && ![string match ICG* [[$driver getMaster] getName]]} break
        set input [expr {[vfv_is_buffer $driver] ? [$driver findITerm A] : [vfv_clock_pin $driver]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    set root [$net getName]
    dict set arrivals $name [list $term $arrival $root]
    dict lappend sums $root $arrival
}

set rehomed 0
dict for {name entry} $arrivals {
    lassign $entry term arrival root
    set values [dict get $sums $root]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($arrival - $mean) <= $::env(VFV_CTS_PORT_WINDOW)} continue
    set pin_name [vfv_term_name $term]
    set old_net [$term getNet]
    set gate [vfv_gate_of $old_net]

    # candidate nets, nearest buffer first
    set candidates {}
    foreach net [vfv_clock_nets] {
        if {$net eq $old_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![vfv_is_buffer [$driver getInst]]} continue
        set registers {}
        set srams 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[[[$load getInst] getMaster] isBlock]} { incr srams }
            set master [[[$load getInst] getMaster] getName]
            if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![string match BUF* $master]} {
                lappend registers $load
            }
        }
        if {$srams || ![llength $registers]} continue
        set distance [vfv_distance $driver $term]
        if {$distance > 30.0} continue
        if {[vfv_gate_of $net] ne $gate} continue
        set level [expr {[tcl::mathop::+ {*}[lmap load $registers {vfv_arrival [vfv_term_name $load]}]] / [llength $registers]}]
        if {abs($level - $mean) > $port_window - 5.0} continue
        lappend candidates [list $net $distance $level]
    }
    set figures [format "%-44s %5.1f ps, mean %5.1f ps" $name $arrival $mean]
    set done 0
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate net distance level
        $term disconnect
        $term connect $net
        vfv_estimate [list [$old_net getName] [$net getName]]
        set new_arrival [vfv_arrival $pin_name]
        if {abs($new_arrival - $mean) <= $port_window} {
            vfv_changed {} [list [$old_net getName] [$net getName]]
            utl::info FLW 983 [format "%s, moved to %s (driver %.1f um away), now %.1f ps" \
                $figures [$net getName] $distance $new_arrival]
            set done 1
            incr rehomed
            break
        }
        $term disconnect
        $term connect $old_net
        vfv_estimate [list [$old_net getName] [$net getName]]
    }
    if {!$done} {
        utl::warn FLW 984 "$figures, no net of gate $gate within reach brings it inside [format %.0f $port_window] ps"
    }
}
utl::info FLW 985 "Port registers: [dict size $arrivals] timed, $rehomed moved to another clock net."
