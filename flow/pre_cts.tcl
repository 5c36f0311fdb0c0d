# -----------------------------------------------------------------------------
# flow/pre_cts.tcl     clock entry, leaf drivers, SRAM clock pins
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, and global routes of run L's tree read a median 1.03 times the
# slew of an M5 estimate.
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

source $::env(VFV_ROOT)/flow/cts_entry.tcl

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------

# Every register is driven by a leaf driver near it, so that gated and
# ungated registers have the same stages above them. Each gate's registers
# are cut in halves along the longer side of their box until a group fits in
# VFV_CTS_GATE_SPAN um and VFV_CTS_GATE_SINKS registers, and every further
# group gets a copy of the gate, with the same clock, enable and scan enable,
# at its centroid. A gate with a subtree under it (release 1.1) put up to
# three levels below the gate and seven balancing buffers ahead of the
# ungated registers.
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

    set groups [vfv_split_sinks $sinks $gate_span $gate_sinks]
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

# Each copy drives its group directly. An ICGx3 with up to 24 registers in
# 20 um left 461 gate nets over 50 ps on the placement estimate (trial t1),
# so every copy takes the ICGx5.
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

# -----------------------------------------------------------------------------
# Scan enable of the clock gates
# -----------------------------------------------------------------------------

# Each copy takes its gate's scan enable net, so one net reaches the SE pins
# of many copies spread over the gate's registers. Global routes read such
# many-pin nets well short of their extracted slew (run Q: 27 SE pins of the
# egress gate copies at up to 333.5 ps at FF, against 320 ps, on nets that
# global routes read inside the limit). The gate SE pins of each net are
# grouped here like the registers, VFV_CTS_SE_SINKS pins within
# VFV_CTS_SE_SPAN um, each group behind a buffer at its centroid; where a net
# then has more buffers than that, they are grouped again over three times
# the span. The enable is held by case analysis in both modes, so these
# buffers are on no timed path.
proc vfv_sinks_fit {sinks span most} {
    if {[llength $sinks] > $most} { return 0 }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span &&
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span}]
}

set se_master [[ord::get_db] findMaster $::env(VFV_CTS_SE_CELL)]
if {$se_master eq "NULL"} {
    utl::error FLW 936 "Scan enable buffer cell $::env(VFV_CTS_SE_CELL) not found."
}
set se_span  [ord::microns_to_dbu $::env(VFV_CTS_SE_SPAN)]
set se_sinks $::env(VFV_CTS_SE_SINKS)

set se_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set se_nets [$net getName] $net }
}
set se_pins    0
set se_buffers 0
set se_levels  0
dict for {name net} $se_nets {
    set loads {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] ne "SE"} continue
        if {![string match ICG* [[[$term getInst] getMaster] getName]]} continue
        lassign [$term getAvgXY] found x y
        lappend loads [list $term [expr {int($x)}] [expr {int($y)}]]
    }
    incr se_pins [llength $loads]
    set span $se_span
    for {set level 1} {$level <= 2 && ![vfv_sinks_fit $loads $span $se_sinks]} {incr level} {
        set next {}
        foreach group [vfv_split_sinks $loads $span $se_sinks] {
            incr se_buffers
            set buffer [odb::dbInst_create $block $se_master vfv_scan_enable_$se_buffers]
            set output [odb::dbNet_create $block vfv_scan_enable_net_$se_buffers]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach sink $group {
                set term [lindex $sink 0]
                $term disconnect
                $term connect $output
            }
            lassign [vfv_centroid $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set loads $next
        set span [expr {3 * $span}]
        set se_levels [expr {max($se_levels, $level)}]
    }
}
utl::info FLW 938 "scan enable: $se_pins gate SE pins on [dict size $se_nets] nets, $se_buffers buffers in up to $se_levels levels"

# The leaf drivers are the tree's sinks. Its leaf buffers take at most
# VFV_CTS_GATE_CLUSTER drivers within a diameter in um. The default of four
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

# -----------------------------------------------------------------------------
# Ungated registers
# -----------------------------------------------------------------------------

# Left to the tree builder, the ungated registers get a subtree of their own,
# sparse over the whole die, whose long branches needed slew buffers in
# series (trials t2 and t3). They are grouped here like the gated registers,
# each group behind a buffer at its centroid.
set free_master [[ord::get_db] findMaster $::env(VFV_CTS_FREE_CELL)]
set groups_added 0
foreach clock {clk axil_clk} {
    set tree [$block findNet ${clock}_tree]
    set sinks {}
    foreach term [$tree getITerms] {
        if {![$term isInputSignal]} continue
        if {![regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} continue
        lassign [$term getAvgXY] found x y
        lappend sinks [list $term [expr {int($x)}] [expr {int($y)}]]
    }
    set number 0
    foreach group [vfv_split_sinks $sinks $gate_span $gate_sinks] {
        incr number
        set leaf [odb::dbInst_create $block $free_master ${clock}_free_$number]
        set net  [odb::dbNet_create $block ${clock}_free_net_$number]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $tree
        [$leaf findITerm Y] connect $net
        foreach sink $group {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $net
        }
        lassign [vfv_centroid $group] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr groups_added
    }
}
utl::info FLW 927 "ungated registers: $groups_added groups behind $::env(VFV_CTS_FREE_CELL)"
