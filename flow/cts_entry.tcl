# -----------------------------------------------------------------------------
# flow/cts_entry.tcl   clock entry buffers and tree roots
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Each clock port drives one entry buffer in the first row above its pin,
# which drives the trunk to a placeholder root. The tree builder is given
# only the root's net, moves the root to the middle of its sinks and adds its
# own root beside it, and flow/post_cts.tcl then removes the placeholder.
# Given the trunk's net, the builder moved the entry buffer to the middle
# instead, and the port drove the whole trunk (explore x3, 84 ps).
set row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set ::vfv_tree_nets {}
foreach clock {clk axil_clk} {
    set port     [$block findBTerm $clock]
    set port_net [$port getNet]
    lassign [$port getFirstPinLocation] found pin_x pin_y

    set entry [odb::dbInst_create $block $buffer ${clock}_entry]
    set root  [odb::dbInst_create $block $buffer ${clock}_root]
    set trunk [odb::dbNet_create $block ${clock}_trunk]
    set tree  [odb::dbNet_create $block ${clock}_tree]
    $trunk setSigType CLOCK
    $tree setSigType CLOCK

    set sx 0
    set sy 0
    set loads [$port_net getITerms]
    foreach term $loads {
        lassign [$term getAvgXY] found x y
        incr sx $x
        incr sy $y
        $term disconnect
        $term connect $tree
    }
    [$entry findITerm A] connect $port_net
    [$entry findITerm Y] connect $trunk
    [$root findITerm A] connect $trunk
    [$root findITerm Y] connect $tree

    $entry setLocation [expr {$pin_x - [$buffer getWidth] / 2}] $row_y
    $entry setPlacementStatus PLACED
    $root setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
    $root setPlacementStatus PLACED
    lappend ::vfv_tree_nets ${clock}_tree
    utl::info FLW 926 [format "%s: pin at (%.3f, %.3f), entry buffer above it, root over %d loads" \
        $clock [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] [llength $loads]]
}
