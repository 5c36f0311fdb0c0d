# -----------------------------------------------------------------------------
# flow/cts_slew.tcl    clock nets split where slew is over the limit
# -----------------------------------------------------------------------------

# The tree builder sizes its wires to the slew limit, but the last net of an
# H-tree branch can still spread its leaf buffers over 70 um, and neither
# the builder nor repair fixes slew on a clock net. Each clock net whose
# worst load is over the target at the slow corner is cut along the longer
# side of its loads' box into two to four groups, and each group gets a
# BUFx16f at its centroid, so that every load below the net gains the same
# stage. A net is cut once only: cutting the halves again in later passes
# chained up to four buffers above and below a leaf and took the latest
# register to 507 ps (run C). A net with one load, such as an SRAM clock
# pin, gets the buffer half-way along its wire, and a net driven by a port
# gets it at the port, for all its loads. The target is 10 ps under the
# SDC's limit, for the routed wires.

set block  [ord::get_db_block]
set target [expr {$::vfv_slew_limit - 10.0}]
set buffer_cell BUFx16f_ASAP7_75t_SL

set_propagated_clock [all_clocks]
foreach {name value} {parasitics -placement prefix clkslew passes 2} {
    if {![info exists ::vfv_slew_$name]} {
        set ::vfv_slew_$name $value
    }
}
estimate_parasitics $::vfv_slew_parasitics

proc vfv_load_slew {term} {
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}
}

proc vfv_centroid {loads} {
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set added 0
for {set pass 1} {$pass <= $::vfv_slew_passes} {incr pass} {
    set slow {}
    set chained {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set worst 0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [$term getAvgXY] found x y
            lappend loads [list "[[$term getInst] getName]/[[$term getMTerm] getName]" [expr {int($x)}] [expr {int($y)}]]
            set worst [expr {max($worst, [vfv_load_slew $term])}]
        }
        if {$worst <= $target || ![llength $loads]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ${::vfv_slew_prefix}_buf* [[$driver getInst] getName]]} {
            lappend chained [$net getName]
            continue
        }
        lappend slow [list $net $loads $worst]
    }
    if {![llength $slow]} break

    foreach entry $slow {
        lassign $entry net loads worst
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set port [lindex [$net getBTerms] 0]
            if {$port eq ""} continue
            lassign [$port getFirstPinLocation] found x y
            set groups [list $loads]
        } else {
            lassign [$driver getAvgXY] found x y
            set xs [lmap load $loads { lindex $load 1 }]
            set ys [lmap load $loads { lindex $load 2 }]
            set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                             [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $index $loads]
            set parts  [expr {min(4, max(2, int(ceil($worst / $target))), [llength $sorted])}]
            set size   [expr {int(ceil(double([llength $sorted]) / $parts))}]
            set groups {}
            for {set first 0} {$first < [llength $sorted]} {incr first $size} {
                lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
            }
        }
        foreach group $groups {
            lassign [vfv_centroid $group] group_x group_y
            if {$driver ne "NULL" && [llength $group] == 1} {
                set at_x [expr {($x + $group_x) / 2}]
                set at_y [expr {($y + $group_y) / 2}]
            } elseif {$driver ne "NULL"} {
                set at_x $group_x
                set at_y $group_y
            } else {
                set at_x $x
                set at_y $y
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $group {sta::find_pin [lindex $load 0]}] \
                -location [list [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y]] \
                -buffer_name ${::vfv_slew_prefix}_buf -net_name ${::vfv_slew_prefix}_net
            [[sta::sta_to_db_pin [sta::find_pin [lindex $group 0 0]]] getNet] setSigType CLOCK
            incr added
        }
    }
    if {$pass < $::vfv_slew_passes} {
        estimate_parasitics $::vfv_slew_parasitics
    }
    utl::info FLW 920 [format "clock slew pass %d: %d nets over %.0f ps split" $pass [llength $slow] $target]
}
utl::info FLW 921 "clock slew: $added buffers added, [llength $chained] split nets still over [format %.0f $target] ps"
