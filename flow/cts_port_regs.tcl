# -----------------------------------------------------------------------------
# flow/cts_port_regs.tcl   port registers brought near the mean clock arrival
# -----------------------------------------------------------------------------

# Sourced at the end of flow/post_cts.tcl, on the repaired and legalized tree
# with propagated clocks, the SDC and placement parasitics.
#
# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds each port register within 5% of the period (44.4 ps) of
# that mean. The tree builder clustered u_egress.m_axis_tvalid with sinks
# 59 um away; it took its clock 58.5 ps after the mean on run D's tree-stage
# estimate and 77.1 ps after it at sign-off (run E), a routed deviation 1.3
# times the estimated one. Each clk port register that lies more than
# VFV_CTS_PORT_TARGET ps from the mean on this estimate is therefore moved,
# nearest first, either
#   a. to a buffered clock net of the same clock gate (or of the ungated
#      tree) whose registers arrive near the mean, or
#   b. behind a buffer of its own (VFV_CTS_DELAY_CELL) at the register, fed
#      from a buffered net of the same gate whose driver's output arrives
#      between 15 and 60 ps before the mean,
# and a move stays only if the register then lies within the target and
# no other port register of clk, on the receiving net or elsewhere, is
# brought outside it. A register is never moved to another gate's net,
# since that would change what it captures.
#
# A move is also refused where a macro lies in the box between the new
# net's driver and the register, since the wire must then go round the
# macro. Run H's step measured 26.5 um from a leaf buffer west of media way
# 0 to u_media_table.s2_port[7] east of it. Global route took the wire
# round the macro's north end, about 80 um of guides with half on M2 and
# M3, and the flop's clock pin reached 61.8 ps at TT against the 60 ps
# clock pin slew limit, the one check that failed.
#
# Port registers are counted as sign-off's clocks check counts them: every
# register on a path from or to a port timed against clk, in either mode,
# the scan ports of the clk chains included. Run G counted only the
# AXI4-Stream ports and rst_n: its move of u_egress.m_axis_tvalid loaded
# the leaf net of u_media_table.s2_port[7] (the last flop before
# scan_out[5]), which reached 60.1 ps from the mean at sign-off.

source /opt/signoff/sdc.tcl
# mean_clock_arrival answers in the session's time unit, ps with these libraries
set block       [ord::get_db_block]
set port_target $::env(VFV_CTS_PORT_TARGET)
set port_reach  [ord::microns_to_dbu 60.0]
set port_cell   [[ord::get_db] findMaster $::env(VFV_CTS_DELAY_CELL)]
if {$port_cell eq "NULL"} {
    utl::error FLW 930 "VFV_CTS_DELAY_CELL $::env(VFV_CTS_DELAY_CELL) not found"
}

# rising arrival at a pin, mean of early and late, at SS, in ps; -1 if none
proc vfv_port_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return -1 }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk ss]} { return -1 }
    return [expr {[dict get $arrival clk ss] * 1e12}]
}

proc vfv_port_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# first cell above a clock net that is not a buffer, or "port"
proc vfv_port_gate {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return port }
        set inst [$driver getInst]
        if {![vfv_port_is_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [$inst getName] }
    }
}

proc vfv_port_term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc vfv_port_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# -----------------------------------------------------------------------------
# Port registers of clk
# -----------------------------------------------------------------------------

# As the specification's port budgets group them: the ports timed against
# clk in the constraints of both modes (the AXI4-Stream ports, rst_n and
# the scan ports of chains 0 to 14; chain 15 shifts on axil_clk, and
# scan_en is held constant by case analysis in both modes). The scan links
# to and from these ports are timed in func mode too: the scan flop's SI
# pin keeps its setup and hold checks whatever scan_en holds.
set patterns {s_axis_* m_axis_* rst_n}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend patterns "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set found {}
set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
set outputs [get_ports -quiet -filter "direction == output" $patterns]
# by the database's instance: a name from get_full_name escapes the bus
# brackets, and findInst then misses every register of a bus: run G's step
# read only the registers without a bus index in their name (7 of the 846
# in a trial by name), so u_media_table.s2_port[7] was never read
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    dict set found [$inst getName] $inst
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk ss]
set port_terms {}
set port_by_name {}
dict for {name inst} $found {
    if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    # a register clocked by axil_clk alone has no clk arrival
    if {[vfv_port_arrival [vfv_port_term_name $term]] < 0} continue
    lappend port_terms $term
    dict set port_by_name [vfv_port_term_name $term] $term
}
if {![llength $port_terms]} {
    utl::error FLW 935 "no port register of clk found"
}

# port registers of clk outside the target, as a dict of pin name to
# arrival; a register without an arrival counts as outside
proc vfv_port_outside {port_terms mean port_target} {
    set outside {}
    foreach term $port_terms {
        set pin_name [vfv_port_term_name $term]
        set arrival [vfv_port_arrival $pin_name]
        if {$arrival < 0 || abs($arrival - $mean) > $port_target} {
            dict set outside $pin_name $arrival
        }
    }
    return $outside
}

set late {}
dict for {pin_name arrival} [vfv_port_outside $port_terms $mean $port_target] {
    set term [dict get $port_by_name $pin_name]
    lappend late [list $term $arrival]
}
set late [lsort -decreasing -command [list apply {{mean a b} {
    expr {abs([lindex $a 1] - $mean) < abs([lindex $b 1] - $mean) ? -1 : 1}
}} $mean] $late]
utl::info FLW 931 [format "Port registers: %d of clk, mean %.1f ps at SS, %d more than %.0f ps from it" \
    [llength $port_terms] $mean [llength $late] $port_target]

# buffered clock nets of the tree with their gate, driver arrival and the
# mean arrival of their registers
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![vfv_port_is_buffer [$driver getInst]]} continue
    set registers {}
    set macro 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
        if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
            lappend registers [vfv_port_term_name $load]
        }
    }
    if {$macro} continue
    set level -1
    if {[llength $registers]} {
        set values [lmap pin [lrange $registers 0 7] {vfv_port_arrival $pin}]
        set level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set out [vfv_port_arrival [vfv_port_term_name $driver]]
    lappend nets [list $net [vfv_port_gate $net] $out $level]
}

# macro outlines, and whether one lies in the box between two terminals
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc vfv_port_crosses_macro {a b macro_boxes} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    set x0 [expr {min($ax, $bx)}]; set x1 [expr {max($ax, $bx)}]
    set y0 [expr {min($ay, $by)}]; set y1 [expr {max($ay, $by)}]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} { return 1 }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------

set moved 0
foreach entry $late {
    lassign $entry term arrival
    set pin_name [vfv_port_term_name $term]
    set old_net  [$term getNet]
    set gate     [vfv_port_gate $old_net]
    set figures  [format "%-44s %5.1f ps, %+.1f from the mean" [[$term getInst] getName] $arrival [expr {$arrival - $mean}]]

    set options {}
    foreach candidate $nets {
        lassign $candidate net net_gate out level
        if {$net eq $old_net || $net_gate ne $gate} continue
        set distance [vfv_port_distance [$net getFirstOutput] $term]
        if {$distance > $port_reach} continue
        if {[vfv_port_crosses_macro [$net getFirstOutput] $term $macro_boxes]} continue
        if {$level >= 0 && abs($level - $mean) <= $port_target - 5.0} {
            lappend options [list a $net $distance]
        }
        if {$out >= 0 && $out >= $mean - 60.0 && $out <= $mean - 15.0} {
            lappend options [list b $net $distance]
        }
    }

    set done 0
    foreach option [lrange [lsort -integer -index 2 $options] 0 11] {
        lassign $option kind net distance
        $term disconnect
        $term connect $net
        estimate_parasitics -placement
        set buffer ""
        if {$kind eq "b"} {
            lassign [$term getAvgXY] found x y
            insert_buffer -buffer_cell $::env(VFV_CTS_DELAY_CELL) -load_pins [list [sta::find_pin $pin_name]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name port_clkbuf -net_name port_clknet
            set buffer [[[$term getNet] getFirstOutput] getInst]
            [$term getNet] setSigType CLOCK
            estimate_parasitics -placement
        }
        set now [vfv_port_arrival $pin_name]
        # every other port register outside the target now must have been
        # outside before, and no later than it was
        set harm {}
        dict for {other other_now} [vfv_port_outside $port_terms $mean $port_target] {
            if {$other eq $pin_name} continue
            set before -1
            foreach entry $late {
                if {[vfv_port_term_name [lindex $entry 0]] eq $other} { set before [lindex $entry 1] }
            }
            if {$before < 0 || $other_now < 0 || abs($other_now - $mean) > abs($before - $mean) + 0.5} {
                lappend harm [format "%s %.1f ps" $other $other_now]
            }
        }
        if {[llength $harm]} {
            utl::info FLW 937 "$figures: [$net getName] rejected, it takes [join $harm {, }] outside"
        }
        if {$now >= 0 && abs($now - $mean) <= $port_target && ![llength $harm]} {
            utl::info FLW 932 [format "%s: %s %s (%.1f um), now %.1f ps" $figures \
                [expr {$kind eq "a" ? "moved to" : "own buffer fed from"}] [$net getName] \
                [ord::dbu_to_microns $distance] $now]
            set done 1
            incr moved
            break
        }
        if {$buffer ne ""} {
            remove_buffers [list [$buffer getName]]
        }
        $term disconnect
        $term connect $old_net
        estimate_parasitics -placement
    }
    if {!$done} {
        utl::warn FLW 933 "$figures: no net of gate $gate within 60 um brings it inside [format %.0f $port_target] ps"
    }
}
if {$moved} {
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
}
utl::info FLW 934 "Port registers: $moved of [llength $late] moved"
