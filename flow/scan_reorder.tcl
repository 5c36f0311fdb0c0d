# -----------------------------------------------------------------------------
# flow/scan_reorder.tcl   scan chains re-stitched along clock-tree leaves
# -----------------------------------------------------------------------------

# Needs the built tree, propagated clocks and placement parasitics. Keeps
# each chain's ports and clock and rewrites the chain list of
# flow/scan_stitch.tcl in the same format.
# Flow hooks are sourced inside a procedure, so the tables that the procedures
# below share are declared global.
global tree_path link_risk derate risk_weight leaf_change_um um_per_dbu \
    flop_point flop_leaf flop_arrival risk_limit_ps

set block [ord::get_db_block]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

set chains_clk 15
set chain_axil 15

# Hold risk of a link at FF is the capture leaf's lead over the launch leaf,
# plus the 5% early and late derates on both branches below their common
# tree node. An SDFH stage gives about 35 ps from clock to QN at FF against
# 6 ps of hold, 8 ps of uncertainty and the 10 ps repair margin, so a link
# counts as at risk above 10 ps. The cost charges each ps of risk at 2 um,
# from the first ps, because the estimate runs low against the timer.
set derate          0.05
set risk_limit_ps   10.0
set risk_weight     2.0
set reorder_passes  4

# Flops of one leaf farther apart than this are visited as separate groups.
set leaf_change_um  8.0
set piece_gap_um    20.0
set um_per_dbu      [ord::dbu_to_microns 1]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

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

proc vfv_port_center {block port} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc vfv_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc vfv_is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Scan inputs and scan output ports that a net reaches through repeaters
proc vfv_scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[vfv_is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Tree nets from a leaf net up to the clock port, with the FF arrival at
# each driver output
proc vfv_tree_path {net} {
    set path {}
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [vfv_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set pin  [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
        lappend path [$net getName] [get_property $pin arrival_min_rise]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $path
}

proc vfv_link_risk {from_leaf from_arrival to_leaf to_arrival} {
    global tree_path link_risk derate
    set key "$from_leaf $to_leaf"
    if {![info exists link_risk($key)]} {
        set common_arrival 0.0
        foreach {net arrival} $tree_path($to_leaf) {
            if {[dict exists $tree_path($from_leaf) $net]} {
                set common_arrival $arrival
                break
            }
        }
        set link_risk($key) $common_arrival
    }
    set common_arrival $link_risk($key)
    return [expr {$to_arrival - $from_arrival + $derate * ($to_arrival - $common_arrival) \
                  + $derate * ($from_arrival - $common_arrival)}]
}

# Cost of a link in um, with its hold risk and a small charge for leaving a
# leaf net added
proc vfv_link_cost {from to} {
    global risk_weight leaf_change_um um_per_dbu
    lassign $from from_x from_y from_arrival from_leaf
    lassign $to to_x to_y to_arrival to_leaf
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) * $um_per_dbu}]
    if {$from_leaf eq ""} { return $length }
    set change [expr {$from_leaf ne $to_leaf ? $leaf_change_um : 0.0}]
    set risk [vfv_link_risk $from_leaf $from_arrival $to_leaf $to_arrival]
    return [expr {$length + $change + $risk_weight * max(0.0, $risk)}]
}

proc vfv_distance {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# Open path through points from a fixed start, nearest first, then 2-opt
proc vfv_path {start names} {
    global flop_point
    set path {}
    set here $start
    while {[llength $names]} {
        set best ""
        set best_length Inf
        foreach name $names {
            set length [vfv_distance $here $flop_point($name)]
            if {$length < $best_length} {
                set best $name
                set best_length $length
            }
        }
        lappend path $best
        set names [lsearch -all -inline -exact -not $names $best]
        set here $flop_point($best)
    }
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 0} {$first < $count - 1} {incr first} {
            set before [expr {$first == 0 ? $start : $flop_point([lindex $path $first-1])}]
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set head $flop_point([lindex $path $first])
                set tail $flop_point([lindex $path $last])
                set old [vfv_distance $before $head]
                set new [vfv_distance $before $tail]
                if {$last < $count - 1} {
                    set after $flop_point([lindex $path $last+1])
                    set old [expr {$old + [vfv_distance $tail $after]}]
                    set new [expr {$new + [vfv_distance $head $after]}]
                }
                if {$new < $old} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Flop-to-flop links whose ends hang on different leaf nets, and the longest
proc vfv_leaf_report {label chains} {
    global flop_leaf flop_point flop_arrival um_per_dbu risk_limit_ps
    set links 0
    set crossing 0
    set risky 0
    set longest 0.0
    set total 0.0
    set long_links 0
    dict for {chain members} $chains {
        foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
            incr links
            if {$flop_leaf($from) ne $flop_leaf($to)} { incr crossing }
            if {[vfv_link_risk $flop_leaf($from) $flop_arrival($from) $flop_leaf($to) $flop_arrival($to)] > $risk_limit_ps} {
                incr risky
            }
            lassign $flop_point($from) from_x from_y
            lassign $flop_point($to) to_x to_y
            set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) * $um_per_dbu}]
            set longest [expr {max($longest, $length)}]
            set total [expr {$total + $length}]
            if {$length > 30.0} { incr long_links }
        }
    }
    utl::info FLW 942 [format "Scan links %s: %d, %d across leaf nets, %d at hold risk, %.0f um in all, longest %.1f um, %d over 30 um" \
        $label $links $crossing $risky $total $longest $long_links]
}

# -----------------------------------------------------------------------------
# Chains in the database
# -----------------------------------------------------------------------------

# The chains are traced in the database, from each scan input through the
# scan inputs and repeaters, because the list beside an older database may
# already hold a re-ordered chain.
set chains {}
set chain_clock {}
for {set chain 0} {$chain <= $chain_axil} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        set next [vfv_scan_next $net]
        if {[llength $next] != 1} {
            utl::error FLW 940 "Scan chain $chain: [llength $next] scan loads after [llength $members] flops."
        }
        if {$next eq "port"} break
        if {[llength $members] >= 8192} {
            utl::error FLW 941 "Scan chain $chain does not reach a scan output."
        }
        lappend members [$next getName]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 947 "Scan chain $chain: [$next getName] has no QN net."
        }
    }
    dict set chains $chain $members
    dict set chain_clock $chain [expr {$chain == $chain_axil ? "axil_clk" : "clk"}]
}

# -----------------------------------------------------------------------------
# Leaf net, place and FF arrival of every scan flop
# -----------------------------------------------------------------------------

# The minimum over the analysis corners is the FF arrival.
set leaf_members {}
set leaf_clock {}
dict for {chain members} $chains {
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 943 "$name of chain $chain is not in the design."
        }
        set flop_leaf($name)    [[[$inst findITerm CLK] getNet] getName]
        set flop_point($name)   [vfv_center $inst]
        set flop_arrival($name) [get_property [sta::find_pin $name/CLK] arrival_min_rise]
        if {![string is double -strict $flop_arrival($name)] || [string match -nocase *inf* $flop_arrival($name)]} {
            utl::error FLW 944 "$name: no clock arrival at its CLK pin."
        }
        dict lappend leaf_members $flop_leaf($name) $name
        if {![info exists tree_path($flop_leaf($name))]} {
            set tree_path($flop_leaf($name)) [vfv_tree_path [[$inst findITerm CLK] getNet]]
        }
        dict set leaf_clock $flop_leaf($name) [dict get $chain_clock $chain]
    }
}
vfv_leaf_report "as found" $chains

# -----------------------------------------------------------------------------
# Chain membership
# -----------------------------------------------------------------------------

# The clk flops are listed leaf by leaf along a Hilbert curve over the leaf
# centroids and cut into equal runs, so that a leaf is split only where a
# run ends.
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

set clk_leaves {}
dict for {leaf members} $leaf_members {
    if {[dict get $leaf_clock $leaf] ne "clk"} continue
    set sum_x 0
    set sum_y 0
    foreach name $members {
        lassign $flop_point($name) x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $members]
    lappend clk_leaves [list [vfv_hilbert [vfv_grid [expr {$sum_x / $count}] $width] \
                                          [vfv_grid [expr {$sum_y / $count}] $height]] $leaf]
}
set clk_flops {}
foreach entry [lsort -integer -index 0 $clk_leaves] {
    lappend clk_flops {*}[lsort [dict get $leaf_members [lindex $entry 1]]]
}

set count [llength $clk_flops]
set runs {}
for {set run 0} {$run < $chains_clk} {incr run} {
    set first [expr {($run * $count) / $chains_clk}]
    set last  [expr {(($run + 1) * $count) / $chains_clk - 1}]
    lappend runs [lrange $clk_flops $first $last]
}

# runs go to the scan ports in order along the south edge, as in the stitch
set run_order {}
for {set run 0} {$run < $chains_clk} {incr run} {
    set sum 0
    foreach name [lindex $runs $run] { incr sum [lindex $flop_point($name) 0] }
    lappend run_order [list $run [expr {$sum / [llength [lindex $runs $run]]}]]
}
set port_order {}
for {set chain 0} {$chain < $chains_clk} {incr chain} {
    lappend port_order [list $chain [lindex [vfv_port_center $block "scan_in\[$chain\]"] 0]]
}
set assigned {}
foreach run [lsort -integer -index 1 $run_order] port [lsort -integer -index 1 $port_order] {
    dict set assigned [lindex $port 0] [lindex $runs [lindex $run 0]]
}
dict set assigned $chain_axil [dict get $chains $chain_axil]

# -----------------------------------------------------------------------------
# Order within each chain
# -----------------------------------------------------------------------------

# Each chain visits its leaves once, or once for each far-apart group of a
# spread leaf. The order starts at the scan input and is built nearest first
# on the link cost, then improved by moving single groups. Inside a group the
# flops follow a short open path.
set ordered {}
for {set chain 0} {$chain <= $chain_axil} {incr chain} {
    set leaves {}
    foreach name [dict get $assigned $chain] {
        dict lappend leaves $flop_leaf($name) $name
    }
    set groups {}
    set nodes {}
    dict for {leaf members} $leaves {
        set piece 0
        while {[llength $members]} {
            set group [list [lindex $members 0]]
            set members [lrange $members 1 end]
            for {set index 0} {$index < [llength $group]} {incr index} {
                set point $flop_point([lindex $group $index])
                set far {}
                foreach name $members {
                    if {[vfv_distance $point $flop_point($name)] * $um_per_dbu <= $piece_gap_um} {
                        lappend group $name
                    } else {
                        lappend far $name
                    }
                }
                set members $far
            }
            set sum_x 0
            set sum_y 0
            set sum_arrival 0.0
            foreach name $group {
                lassign $flop_point($name) x y
                incr sum_x $x
                incr sum_y $y
                set sum_arrival [expr {$sum_arrival + $flop_arrival($name)}]
            }
            set count [llength $group]
            dict set groups "$leaf $piece" $group
            dict set nodes "$leaf $piece" [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
                                               [expr {$sum_arrival / $count}] $leaf]
            incr piece
        }
    }

    # start at the scan input, which leaves the first leaf free of hold risk
    lassign [vfv_port_center $block "scan_in\[$chain\]"] start_x start_y
    set start [list $start_x $start_y 1e9 ""]

    set sequence {}
    set remaining [dict keys $nodes]
    set current $start
    while {[llength $remaining]} {
        set best ""
        set best_cost Inf
        foreach leaf $remaining {
            set cost [vfv_link_cost $current [dict get $nodes $leaf]]
            if {$cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        lappend sequence $best
        set remaining [lsearch -all -inline -exact -not $remaining $best]
        set current [dict get $nodes $best]
    }

    # move one leaf at a time to the place where it costs least
    for {set pass 0} {$pass < $reorder_passes} {incr pass} {
        set moved 0
        for {set index 0} {$index < [llength $sequence]} {incr index} {
            set leaf [lindex $sequence $index]
            set node [dict get $nodes $leaf]
            set before [expr {$index == 0 ? $start : [dict get $nodes [lindex $sequence $index-1]]}]
            set after  [expr {$index == [llength $sequence] - 1 ? "" : [dict get $nodes [lindex $sequence $index+1]]}]
            set saving [vfv_link_cost $before $node]
            if {$after ne ""} {
                set saving [expr {$saving + [vfv_link_cost $node $after] - [vfv_link_cost $before $after]}]
            }
            set rest [lreplace $sequence $index $index]
            set best_place -1
            set best_gain 1e-6
            for {set place 0} {$place <= [llength $rest]} {incr place} {
                set left  [expr {$place == 0 ? $start : [dict get $nodes [lindex $rest $place-1]]}]
                set right [expr {$place == [llength $rest] ? "" : [dict get $nodes [lindex $rest $place]]}]
                set added [vfv_link_cost $left $node]
                if {$right ne ""} {
                    set added [expr {$added + [vfv_link_cost $node $right] - [vfv_link_cost $left $right]}]
                }
                set gain [expr {$saving - $added}]
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best_place $place
                }
            }
            if {$best_place >= 0} {
                set sequence [linsert $rest $best_place $leaf]
                incr moved
            }
        }
        if {!$moved} break
    }

    # flops of each group on a short path from where the chain stands
    set here [lrange $start 0 1]
    set members {}
    foreach key $sequence {
        set path [vfv_path $here [dict get $groups $key]]
        lappend members {*}$path
        set here $flop_point([lindex $path end])
    }
    dict set ordered $chain $members
}
vfv_leaf_report "re-ordered" $ordered

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Each chain keeps the net that fed its first scan input and the buffer that
# drives its scan output. Repeaters left without a load, such as hold buffers
# of the old links, are removed.
set chain_file [open $chain_path w]
puts $chain_file "# scan chains written by flow/scan_reorder.tcl: chain position clock instance"

set head_nets {}
dict for {chain members} $chains {
    dict set head_nets $chain [[[$block findInst [lindex $members 0]] findITerm SI] getNet]
}

set candidates {}
dict for {chain members} $chains {
    foreach name $members {
        set input [[$block findInst $name] findITerm SI]
        set net [$input getNet]
        $input disconnect
        while {$net ne "NULL"} {
            set driver [vfv_driver $net]
            if {$driver eq "" || ![vfv_is_repeater [$driver getInst]]} break
            dict set candidates [[$driver getInst] getName] 1
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}

for {set chain 0} {$chain <= $chain_axil} {incr chain} {
    set clock [dict get $chain_clock $chain]
    set previous [dict get $head_nets $chain]
    set position 0
    foreach name [dict get $ordered $chain] {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $output connect $previous
        }
        puts $chain_file "$chain $position $clock $name"
        incr position
    }

    # scan output buffer, past any repeaters between it and the old last flop
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$out_buffer eq "NULL"} {
        utl::error FLW 945 "No scan_out_buffer_$chain to drive scan_out\[$chain\]."
    }
    set input [$out_buffer findITerm A]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$input getNet]
        set driver [vfv_driver $net]
        if {$driver eq "" || ![vfv_is_repeater [$driver getInst]]} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        set input [[$driver getInst] findITerm A]
    }
    $input disconnect
    $input connect $previous
}
close $chain_file

set removed 0
set found 1
while {$found} {
    set found 0
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        dict unset candidates $name
        incr removed
        set found 1
    }
}
utl::info FLW 946 "Scan re-order: $removed repeaters of the old links removed."
