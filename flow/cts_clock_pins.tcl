# -----------------------------------------------------------------------------
# flow/cts_clock_pins.tcl   clock gate copies left without a clock
# -----------------------------------------------------------------------------

# Sourced at points of flow/post_cts.tcl with ::vfv_clock_pin_step naming the
# point. In run M three of 2,459 gate copies had no net on CLK once the tree
# was built and its placeholder roots removed, so their registers had no
# clock arrival and the scan reorder stopped. Each such copy is
# joined to the clock net of the nearest copy of the same gate (the same
# ENA net), which is the clock its registers had before the tree. A register
# or buffer without a clock stops the flow.

set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin [$inst findITerm CLK]
    if {[string match ICG* $master]} {
        if {[$pin getNet] eq "NULL"} { lappend loose $inst }
    } elseif {$pin ne "NULL" && [$pin getNet] eq "NULL" && [regexp {^(DFF|SDF)} $master]} {
        utl::error FLW 977 "[$inst getName]: register without a clock net at $::vfv_clock_pin_step"
    }
}

foreach gate $loose {
    set enable [[$gate findITerm ENA] getNet]
    lassign [$gate getLocation] x y
    set nearest ""
    set best Inf
    if {$enable ne "NULL"} {
        foreach term [$enable getITerms] {
            set sibling [$term getInst]
            if {$sibling eq $gate || ![string match ICG* [[$sibling getMaster] getName]]} continue
            set clock [[$sibling findITerm CLK] getNet]
            if {$clock eq "NULL"} continue
            lassign [$sibling getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $clock
            }
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 978 "[$gate getName]: no clock net on any copy of its gate"
    }
    [$gate findITerm CLK] connect $nearest
    utl::info FLW 979 [format "%s: CLK joined to %s, %.1f um away" [$gate getName] [$nearest getName] \
        [ord::dbu_to_microns $best]]
}
utl::info FLW 980 "clock pins at $::vfv_clock_pin_step: [llength $loose] gate copies without a clock net"
