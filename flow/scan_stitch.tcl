# -----------------------------------------------------------------------------
# flow/scan_stitch.tcl   scan chains ordered by placement and stitched
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chains_clk  15
set chain_axil  15
set small_group 200

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates and buffers.
proc vfv_clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Index along a Hilbert curve of order 2^10 over the die.
proc vfv_hilbert {x y} {
    set side 1024
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc vfv_grid {value limit} {
    return [expr {min(1023, max(0, int(1024.0 * $value / $limit)))}]
}

proc vfv_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net that a scan input feeds: past the port buffer, where there is one.
proc vfv_input_net {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# -----------------------------------------------------------------------------
# Scan flops by clock port
# -----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

set flops {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [vfv_clock_port $clock_net]
    if {$port ni {clk axil_clk}} {
        utl::error FLW 920 "[$inst getName]: clock pin not reached from clk or axil_clk."
    }
    lassign [vfv_center $inst] x y
    dict lappend leaves [$clock_net getName] [list $x $y]
    lappend flops [list $inst $port [$clock_net getName] $x $y]
}

# Registers of a small clock gate are ordered at their gate's centroid, so
# they stay together in a chain and share one branch of the tree.
set centroid {}
dict for {leaf points} $leaves {
    if {[llength $points] > $small_group} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    dict set centroid $leaf [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set ordered {clk {} axil_clk {}}
foreach flop $flops {
    lassign $flop inst port leaf x y
    lassign [expr {[dict exists $centroid $leaf] ? [dict get $centroid $leaf] : [list $x $y]}] group_x group_y
    set major [vfv_hilbert [vfv_grid $group_x $width] [vfv_grid $group_y $height]]
    set minor [vfv_hilbert [vfv_grid $x $width] [vfv_grid $y $height]]
    dict lappend ordered $port [list $major $minor [$inst getName] $inst]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# clk flops cut into equal runs, axil_clk flops form the last chain
set runs {}
set clk_flops [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 [dict get $ordered clk]]]]
set count [llength $clk_flops]
for {set run 0} {$run < $chains_clk} {incr run} {
    set first [expr {($run * $count) / $chains_clk}]
    set last  [expr {(($run + 1) * $count) / $chains_clk - 1}]
    lappend runs [lmap flop [lrange $clk_flops $first $last] {lindex $flop 3}]
}
set axil_flops [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 [dict get $ordered axil_clk]]]]
if {![llength $axil_flops]} {
    utl::error FLW 921 "No scan flop on axil_clk."
}

# runs go to the clk chains' ports in order along the south edge
proc vfv_port_x {block port} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set run_order {}
for {set run 0} {$run < $chains_clk} {incr run} {
    set sum 0
    foreach inst [lindex $runs $run] { incr sum [lindex [vfv_center $inst] 0] }
    lappend run_order [list $run [expr {$sum / [llength [lindex $runs $run]]}]]
}
set port_order {}
for {set chain 0} {$chain < $chains_clk} {incr chain} {
    lappend port_order [list $chain [vfv_port_x $block "scan_in\[$chain\]"]]
}
set assigned {}
foreach run [lsort -integer -index 1 $run_order] port [lsort -integer -index 1 $port_order] {
    dict set assigned [lindex $port 0] [lindex $runs [lindex $run 0]]
}
dict set assigned $chain_axil [lmap flop $axil_flops {lindex $flop 3}]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan chains written by flow/scan_stitch.tcl: chain position clock instance"

for {set chain 0} {$chain <= $chain_axil} {incr chain} {
    set members [dict get $assigned $chain]
    set clock   [expr {$chain == $chain_axil ? "axil_clk" : "clk"}]

    # the end nearer the scan input starts the chain
    set in_x  [vfv_port_x $block "scan_in\[$chain\]"]
    set head  [lindex [vfv_center [lindex $members 0]] 0]
    set tail  [lindex [vfv_center [lindex $members end]] 0]
    if {abs($tail - $in_x) < abs($head - $in_x)} {
        set members [lreverse $members]
    }

    # scan input to the first flop, then each QN to the next SI
    set previous [vfv_input_net $block "scan_in\[$chain\]"]

    # An input that was unread at synthesis has no port buffer yet.
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        [$buffer findITerm Y] connect $previous
        $buffer setLocation $in_x [expr {[ord::microns_to_dbu 2.0]}]
        $buffer setPlacementStatus PLACED
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $output connect $previous
        }
        puts $chain_file "$chain $position $clock [$inst getName]"
        incr position
    }

    # the tie that drove the scan output gives way to a buffer from the last QN
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[llength [$out_net getBTerms]] != 1} {
        utl::error FLW 923 "scan_out\[$chain\] shares its net with another port."
    }
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set old [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$old getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {!$loads} { odb::dbInst_destroy $old }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [vfv_port_x $block "scan_out\[$chain\]"] [expr {[ord::microns_to_dbu 2.0]}]
    $buffer setPlacementStatus PLACED

    utl::info FLW 922 [format "Scan chain %2d on %-8s %5d flops" $chain $clock [llength $members]]
}
close $chain_file
global_connect
