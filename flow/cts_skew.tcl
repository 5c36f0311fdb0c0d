# -----------------------------------------------------------------------------
# flow/cts_skew.tcl    delay chains on the built clock trees
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Rising arrival at a clock pin at SS, mean of early and late, in ps
proc vfv_clock_arrival {pin_name clock} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrival $clock ss]} {
        utl::error FLW 914 "$pin_name: no rising arrival of $clock at SS"
    }
    return [expr {[dict get $arrival $clock ss] * 1e12}]
}

# Buffers go in one at a time ahead of the load pins, at their centroid, and
# each is timed before the next. The first one can make the clock earlier,
# because it takes the wire off a weaker driver, so the loop stops only when
# less than half of the last stage's delay remains. With at_most, a buffer
# that would pass the delay is taken out again.
proc vfv_delay_pins {load_pins clock delay prefix {at_most 0}} {
    set block [ord::get_db_block]
    set probe [lindex $load_pins 0]
    set x 0
    set y 0
    foreach name $load_pins {
        lassign [[sta::sta_to_db_pin [sta::find_pin $name]] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $load_pins]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]

    set start  [vfv_clock_arrival $probe $clock]
    set target [expr {$start + $delay}]
    set last   $start
    set stage  20.0
    set added  0
    while {$target - $last >= $stage / 2} {
        if {$added == 24} {
            utl::warn FLW 912 "$prefix: 24 buffers and [format %.1f [expr {$target - $last}]] ps still missing"
            break
        }
        insert_buffer -buffer_cell $::vfv_delay_cell -load_pins [lmap name $load_pins {sta::find_pin $name}] -location $location \
            -buffer_name ${prefix}_delay -net_name ${prefix}_delay_net
        incr added
        estimate_parasitics -placement
        set now [vfv_clock_arrival $probe $clock]
        if {$at_most && $now > $target + 0.5} {
            set buffer [[[[sta::sta_to_db_pin [sta::find_pin $probe]] getNet] getFirstOutput] getInst]
            remove_buffers [$buffer getName]
            estimate_parasitics -placement
            incr added -1
            break
        }
        if {$now - $last > 1.0} { set stage [expr {$now - $last}] }
        set last $now
    }
    utl::info FLW 911 [format "%s: %d buffers, %.1f ps added of %.1f" $prefix $added [expr {$last - $start}] $delay]
    return $added
}

# Clock sinks below a net, through the tree's buffers
proc vfv_tree_sinks {net} {
    set sinks {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[vfv_tree_sinks [$output getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
        }
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Egress output gate
# -----------------------------------------------------------------------------

# The enable of the egress output gate comes from m_axis_tready, and its
# budget counts from the registers' mean, while the gate is clocked a whole
# subtree earlier. Its clock is delayed as far as its own registers allow,
# since they launch m_axis and must stay within the port window of the mean.
set ::vfv_delay_cell $::env(VFV_CTS_DELAY_CELL)
lassign $::env(VFV_CTS_GATE_SKEW) gate_name gate_delay
set mean [mean_clock_arrival clk ss]
set latest -1e9
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
    utl::error FLW 916 "VFV_CTS_GATE_SKEW names $gate_name, which is not in the design"
}
foreach sink [vfv_tree_sinks [[$gate findITerm GCLK] getNet]] {
    set latest [expr {max($latest, [vfv_clock_arrival $sink clk] - $mean)}]
}
set room [expr {$::env(VFV_CTS_PORT_WINDOW) - $latest}]
utl::info FLW 913 [format "%s: registers up to %.1f ps after the mean, %.1f ps of room" $gate_name $latest $room]
vfv_delay_pins [list $gate_name/CLK] clk [expr {min($gate_delay, $room)}] [string map {. _} $gate_name] 1

# -----------------------------------------------------------------------------
# axil_clk root
# -----------------------------------------------------------------------------

set before [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axil_clk ss]}]
set roots {}
foreach load [[[$block findBTerm axil_clk] getNet] getITerms] {
    lappend roots "[[$load getInst] getName]/[[$load getMTerm] getName]"
}
vfv_delay_pins $roots axil_clk $before axil_clk_root
set after [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axil_clk ss]}]
utl::info FLW 908 [format "axil_clk mean %.1f ps before clk at SS, %.1f before the chain" $after $before]

# The chain is sized at SS. Its cells are the tree's own SLVT buffers, so
# that it scales with the clk tree at FF, where the LVT BUFx4 chain left
# axil_clk 31.5 ps early against 12.2 at SS.
set fast [expr {[mean_clock_arrival clk ff] - [mean_clock_arrival axil_clk ff]}]
utl::info FLW 922 [format "axil_clk mean %.1f ps before clk at FF" $fast]
