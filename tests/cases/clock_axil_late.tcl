# -----------------------------------------------------------------------------
# tests/cases/clock_axil_late.tcl   bad input: axil_clk delayed at its root
# -----------------------------------------------------------------------------

# Two delay cells are put between the axil_clk port and everything it
# drives in VFV_CASE_SOURCE, and the result is written to VFV_CHECK_DB.
# scripts/clock_arrival.tcl must then fail axil_clk_matching. The new nets
# have no wires, so an extracted run sees them without parasitics.

read_db $::env(VFV_CASE_SOURCE)

set db    [ord::get_db]
set block [ord::get_db_block]
set root  [[$block findBTerm axil_clk] getNet]
set loads [$root getITerms]
lassign [[lindex $loads 0] getAvgXY] found x y

# delay chain
set master [$db findMaster HB4xp67_ASAP7_75t_L]
set net    $root
foreach load $loads { $load disconnect }
for {set i 0} {$i < 2} {incr i} {
    set cell [odb::dbInst_create $block $master case_axil_delay_$i]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_axil_delay_net_$i]
    [$cell findITerm Y] connect $net
}
foreach load $loads { $load connect $net }
puts "Delayed: [llength $loads] loads of axil_clk behind two HB4xp67 cells"

write_db $::env(VFV_CHECK_DB)
