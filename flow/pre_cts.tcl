# -----------------------------------------------------------------------------
# flow/pre_cts.tcl     clock wire model, gate split, SRAM clock pins
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, at about 19.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Slew limit
# -----------------------------------------------------------------------------

# The placed SDC can predate the clock-path limit, so it is taken from the
# functional SDC and set again. The tree is characterized to it at the slow
# corner, in seconds.
set handle [open $::env(VFV_SDC_FUNC)]
set found [regexp -line {^\s*set_max_transition\s+-clock_path\s+(\S+)} [read $handle] -> ::vfv_slew_limit]
close $handle
if {!$found} {
    utl::error FLW 917 "$::env(VFV_SDC_FUNC) sets no clock-path slew limit"
}
set_max_transition -clock_path $::vfv_slew_limit [all_clocks]
configure_cts_characterization -max_slew [expr {$::vfv_slew_limit * 1e-12}]
utl::info FLW 918 "clock tree built to $::vfv_slew_limit ps of slew"

# -----------------------------------------------------------------------------
# Clock gate split
# -----------------------------------------------------------------------------

# The egress entry gates clock about 400 registers each, spread over most of
# the egress arm, and the SIP entry gates over 90 um. A tree below one gate
# then needs three or four levels after the gate. Each gate's registers are
# cut in halves along the longer side of their box until a group fits in
# VFV_CTS_GATE_SPAN um and VFV_CTS_GATE_SINKS registers, and every further
# group gets a copy of the gate, with the same clock, enable and scan enable,
# at its centroid. Every gate sits at the centroid of its registers. The
# gates of VFV_CTS_GATE_KEEP stay whole, because copies spread over the arm
# left their port-timed enables 207 ps short.
set block      [ord::get_db_block]
set gate_span  [ord::microns_to_dbu $::env(VFV_CTS_GATE_SPAN)]
set gate_sinks $::env(VFV_CTS_GATE_SINKS)

proc vfv_split_sinks {sinks span most} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign $sink term x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || (max($width, $height) <= $span && [llength $sinks] <= $most)} {
        return [list $sinks]
    }
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [vfv_split_sinks [lrange $sorted 0 $half-1] $span $most] \
                   [vfv_split_sinks [lrange $sorted $half end] $span $most]]
}

proc vfv_centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach term [$output getITerms] {
        if {![$term isInputSignal]} continue
        if {![regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} continue
        lassign [$term getAvgXY] found x y
        lappend sinks [list $term [expr {int($x)}] [expr {int($y)}]]
    }
    if {![llength $sinks]} continue

    if {[$gate getName] in $::env(VFV_CTS_GATE_KEEP)} {
        set groups [list $sinks]
    } else {
        set groups [vfv_split_sinks $sinks $gate_span $gate_sinks]
    }
    lassign [vfv_centroid [lindex $groups 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$number"]
        set net  [odb::dbNet_create $block "[$output getName]_split$number"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            set source [[$gate findITerm $pin] getNet]
            if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
        }
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $net
        }
        lassign [vfv_centroid $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
utl::info FLW 919 "clock gates: [llength $gates], $copies copies added for spread registers"

# Each gate drives the root buffer of its own subtree. An ICGx1 needed two
# slew buffers in series on that one net and 38 ps itself (run C), so every
# gate takes the stronger cell.
set gate_master [[ord::get_db] findMaster $::env(VFV_CTS_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 924 "Clock gate cell $::env(VFV_CTS_GATE_CELL) not found."
}
set resized 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr resized
    }
}
utl::info FLW 925 "clock gates: $resized made $::env(VFV_CTS_GATE_CELL)"

# The gates are sinks of their own top tree. Its leaf buffers take at most
# VFV_CTS_GATE_CLUSTER gates within a diameter in um. The default of four
# within 84 um gave leaf wires of up to 47 ps at SS ahead of each gate.
lassign $::env(VFV_CTS_GATE_CLUSTER) cluster_size cluster_diameter
set_cts_config -macro_clustering_size $cluster_size -macro_clustering_max_diameter $cluster_diameter

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# before their registers. Their clock pins come off the net here, with the
# registers that shared it, and cts_sram_clocks.tcl puts them back beside
# the nearest register's leaf once the tree is built.
set ::vfv_sram_clocks {}
foreach inst [$block getInsts] {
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
