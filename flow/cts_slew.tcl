# -----------------------------------------------------------------------------
# flow/cts_slew.tcl    clock nets split where slew is over the limit
# -----------------------------------------------------------------------------

# Neither the tree builder nor repair fixes slew on a clock net, and the last
# net of an H-tree branch can spread its leaf buffers over 70 um. Each clock
# net whose worst load is over the target at the slow corner is cut along the
# longer side of its loads' box into two to four groups. At the tree stage
# the net's driver, a tree buffer or a gate copy, is copied for every group
# after the first, fed from the same inputs and placed at the group's
# centroid, so no register gains a stage. A buffer in series on some
# branches (release 1.1 and trials t2 to t5) made those branches a stage
# later than the rest, and its registers the latest of the tree. A net with
# one load, such as the trunk, gets a buffer half-way along its wire, and a
# net driven by a port gets it at the port, for all its loads. The target
# lies VFV_CLOCK_SLEW_MARGIN under the SDC's limit, for the routed wires.
#
# On global routes a tree buffer is copied through insert_buffer, whose new
# buffer is then fed from the driver's input, because copies made by database
# edits there left the parasitics inconsistent for the repair that follows
# (EST-0104 in repair_design, trial t5). A net of any other driver gets a
# buffer in series for each group there.

set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

set_propagated_clock [all_clocks]
foreach {name value} [list parasitics -placement prefix clkslew passes 2 copy 1 margin $::env(VFV_CLOCK_SLEW_MARGIN)] {
    if {![info exists ::vfv_slew_$name]} {
        set ::vfv_slew_$name $value
    }
}
set target [expr {$::vfv_slew_limit - $::vfv_slew_margin}]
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

# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------

set added  0
set copied 0
for {set pass 1} {$pass <= $::vfv_slew_passes} {incr pass} {
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set worst 0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [$term getAvgXY] found x y
            lappend loads [list $term [expr {int($x)}] [expr {int($y)}]]
            set worst [expr {max($worst, [vfv_load_slew $term])}]
        }
        if {$worst <= $target || ![llength $loads]} continue
        lappend slow [list $net $loads $worst]
    }
    if {![llength $slow]} break

    foreach entry $slow {
        lassign $entry net loads worst
        set driver [$net getFirstOutput]

        # a port's net or a net of one load: one buffer in series
        if {$driver eq "NULL" || [llength $loads] == 1} {
            if {$driver eq "NULL"} {
                set port [lindex [$net getBTerms] 0]
                if {$port eq ""} continue
                lassign [$port getFirstPinLocation] found at_x at_y
            } else {
                lassign [$driver getAvgXY] found x y
                lassign [vfv_centroid $loads] load_x load_y
                set at_x [expr {($x + $load_x) / 2}]
                set at_y [expr {($y + $load_y) / 2}]
            }
            incr added
            if {!$::vfv_slew_copy} {
                set pins [lmap load $loads {sta::find_pin "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
                insert_buffer -buffer_cell [$buffer_master getName] -load_pins $pins \
                    -location [list [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y]] \
                    -buffer_name ${::vfv_slew_prefix}_buf -net_name ${::vfv_slew_prefix}_net
                [[lindex $loads 0 0] getNet] setSigType CLOCK
                continue
            }
            set buffer [odb::dbInst_create $block $buffer_master "[$net getName]_${::vfv_slew_prefix}${pass}_buf"]
            set buffer_net [odb::dbNet_create $block "[$net getName]_${::vfv_slew_prefix}${pass}_net"]
            $buffer_net setSigType CLOCK
            foreach load $loads {
                set term [lindex $load 0]
                $term disconnect
                $term connect $buffer_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            $buffer setLocation $at_x $at_y
            $buffer setPlacementStatus PLACED
            continue
        }

        # groups along the longer side of the loads' box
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

        # On global routes a tree buffer is copied through insert_buffer: the
        # new buffer takes a group and is then fed from the driver's input.
        # Other drivers get a buffer in series for each group.
        if {!$::vfv_slew_copy} {
            set inst     [$driver getInst]
            set parallel [expr {[$inst getMaster] eq $buffer_master}]
            set index 0
            foreach group $groups {
                incr index
                if {$parallel && $index == 1} continue
                lassign [vfv_centroid $group] at_x at_y
                set pins [lmap load $group {sta::find_pin "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
                insert_buffer -buffer_cell [$buffer_master getName] -load_pins $pins \
                    -location [list [ord::dbu_to_microns $at_x] [ord::dbu_to_microns $at_y]] \
                    -buffer_name ${::vfv_slew_prefix}_buf -net_name ${::vfv_slew_prefix}_net
                set group_net [[lindex $group 0 0] getNet]
                $group_net setSigType CLOCK
                if {$parallel} {
                    set copy [[$group_net getFirstOutput] getInst]
                    [$copy findITerm A] disconnect
                    [$copy findITerm A] connect [[$inst findITerm A] getNet]
                    incr copied
                } else {
                    incr added
                }
            }
            continue
        }

        # The driver keeps the first group and moves to its centroid. Copies
        # carry the pass in their names, because a net split in the first
        # pass can be split again in the second.
        set inst [$driver getInst]
        lassign [vfv_centroid [lindex $groups 0]] x y
        $inst setLocation $x $y
        set number 0
        foreach group [lrange $groups 1 end] {
            incr number
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_${::vfv_slew_prefix}${pass}_$number"]
            set copy_net [odb::dbNet_create $block "[$net getName]_${::vfv_slew_prefix}${pass}_$number"]
            $copy_net setSigType CLOCK
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
            }
            [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
            foreach load $group {
                set term [lindex $load 0]
                $term disconnect
                $term connect $copy_net
            }
            lassign [vfv_centroid $group] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copied
        }
    }
    if {$pass < $::vfv_slew_passes} {
        estimate_parasitics $::vfv_slew_parasitics
    }
    utl::info FLW 920 [format "clock slew pass %d: %d nets over %.0f ps split" $pass [llength $slow] $target]
}
utl::info FLW 921 "clock slew: $copied drivers copied, $added buffers in series"
