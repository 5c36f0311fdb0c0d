# -----------------------------------------------------------------------------
# flow/pre_cts.tcl     clock wire model, SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, at about 19.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# before their registers. Their clock pins come off the net here, with the
# registers that shared it, and cts_sram_clocks.tcl puts them back beside
# the nearest register's leaf once the tree is built.
set ::vfv_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach sink [$net getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
            lappend registers [[$sink getInst] getName]
        }
    }
    dict set ::vfv_sram_clocks [$inst getName] [list [$net getName] $registers]
    $pin disconnect
}
utl::info FLW 905 "SRAM clock pins taken off the tree: [dict size $::vfv_sram_clocks]"
