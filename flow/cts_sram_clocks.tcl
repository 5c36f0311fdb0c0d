# -----------------------------------------------------------------------------
# flow/cts_sram_clocks.tcl  SRAM clock pins back on the register tree
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $::env(VFV_CTS_SRAM_CELL)]

# An SRAM clock pin loads 25 fF, more than a whole leaf of registers, so it
# gets a buffer of its own, driven from the input of the leaf driver of the
# nearest register that shared the SRAM's clock net, so the SRAM is clocked
# with that leaf and the leaf keeps its own load. The buffer is placed beside
# the leaf driver. At the SRAM pin its input wire lengthened the branch net
# by up to 40 um a macro, and the branch feeding four SRAMs reached 185 ps of
# slew at SS. A BUFx12f there drove its 25 fF and up to 37 um of wire at
# 98 ps on the placement estimate (explore e16), hence the BUFx24.
dict for {name source} $::vfv_sram_clocks {
    lassign $source net_name registers
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    set best {}
    foreach register $registers {
        set clock_pin [[$block findInst $register] findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$clock_pin getNet]]
        }
    }
    if {$best eq ""} {
        utl::warn FLW 906 "$name: no register shared $net_name, so it stays on that net"
        $pin connect [$block findNet $net_name]
        continue
    }
    lassign $best distance leaf_net

    set leaf_driver [$leaf_net getFirstOutput]
    set leaf_buffer [expr {$leaf_driver eq "NULL" ? "NULL" : [$leaf_driver getInst]}]
    if {$leaf_buffer eq "NULL" || ![[$leaf_buffer getMaster] isCore] ||
        ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        $pin connect $leaf_net
        utl::info FLW 907 [format "%s on leaf %s, %.1f um from its register" $name \
            [$leaf_net getName] [ord::dbu_to_microns $distance]]
        continue
    }

    set branch_net [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_master ${name}_clkbuf]
    set sram_net [odb::dbNet_create $block ${name}_clk]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 907 [format "%s on its own %s from %s, %.1f um from its register" $name \
        [$sram_master getName] [$branch_net getName] [ord::dbu_to_microns $distance]]
}
