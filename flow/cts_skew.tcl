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
# less than half of the last stage's delay remains.
proc vfv_delay_pins {load_pins clock delay prefix} {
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
        if {$now - $last > 1.0} { set stage [expr {$now - $last}] }
        set last $now
    }
    utl::info FLW 911 [format "%s: %d buffers, %.1f ps added of %.1f" $prefix $added [expr {$last - $start}] $delay]
    return $added
}

set ::vfv_delay_cell $::env(VFV_CTS_DELAY_CELL)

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
