# -----------------------------------------------------------------------------
# flow/cts_enable.tcl  egress gate enables moved next to their gates
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Combinational cells reached from a net within a number of levels, forward
# through loads or backward through drivers
proc vfv_cone {net forward levels} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level < $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$forward} {
                set pins {}
                foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend pins $load } }
            } else {
                set pins [expr {[$net getFirstOutput] eq "NULL" ? {} : [list [$net getFirstOutput]]}]
            }
            foreach pin $pins {
                set inst [$pin getInst]
                set master [$inst getMaster]
                if {![$master isCore] || [regexp {^(ICG|DFF|SDF|DHL|DLL)} [$master getName]] || [dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] $inst
                foreach term [$inst getITerms] {
                    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ni {SIGNAL}} continue
                    if {$forward ? [$term isOutputSignal] : [$term isInputSignal]} { lappend next [$term getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# The placer sees ideal clocks, so it puts the logic between m_axis_tready and
# the egress gate enables beside the buffer control that shares it, about
# 100 um west of both. Once the tree is built the gates are clocked a whole
# subtree ahead of the registers, and the port budget no longer covers that
# detour. The logic gates of that cone go to the centroid of the gates, and
# the buffers that placement repair put on it are left for timing repair.
set port_net [[$block findBTerm m_axis_tready] getNet]
set from_port [vfv_cone $port_net 1 6]
set gates {}
set cone {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    set to_gate [vfv_cone $enable 0 6]
    set shared [dict filter $from_port script {cell_name cell} { dict exists $to_gate $cell_name }]
    if {![dict size $shared]} continue
    lappend gates $inst
    set cone [dict merge $cone $shared]
}

set x 0
set y 0
foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
}
set x [expr {$x / max(1, [llength $gates])}]
set y [expr {$y / max(1, [llength $gates])}]
set moved 0
dict for {name inst} $cone {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation $x $y
    incr moved
}
utl::info FLW 915 [format "m_axis_tready: %d gates reached, %d enable cells moved to (%.1f, %.1f)" \
    [llength $gates] $moved [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
