# -----------------------------------------------------------------------------
# scripts/check_floorplan.tcl   placed design against the floorplan targets
# -----------------------------------------------------------------------------

# Reads VFV_CHECK_DB and the outline settings of flow/config.mk from the
# environment. Prints one line a check and exits with 1 when any fails.

read_db $::env(VFV_CHECK_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { format %.3f [ord::dbu_to_microns $value] }

proc check {name ok detail} {
    global failed
    puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { set failed 1 }
}

# Layer, kind and box of every segment and via of a routed wire
proc wire_shapes {wire} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    set found {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            lappend found [list [$item cget -layer] [$shape isVia] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set notch_x [um $::env(VFV_NOTCH_X)]
set notch_y [um $::env(VFV_NOTCH_Y)]
set die_x   [$die xMax]
set die_y   [$die yMax]
set margin  [um $::env(VFV_CORE_MARGIN)]
set keep_x  [expr {$notch_x - $margin}]
set keep_y  [expr {$notch_y - $margin}]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

check outline [expr {$die_x == [um $::env(VFV_WIDTH)] && $die_y == [um $::env(VFV_HEIGHT)]}] \
    "die [dbu $die_x] x [dbu $die_y] um, notch from ([dbu $notch_x], [dbu $notch_y])"

set l_area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - $keep_x) * ([$core yMax] - $keep_y)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
check utilization [expr {$utilization <= $::env(VFV_PLACED_UTIL_MAX)}] \
    [format "%.1f%% of the L core (%.0f um2), target %s%% at synthesis, at most %s%% placed" \
        $utilization [expr {$l_area / [um 1] / [um 1]}] $::env(VFV_TARGET_UTIL) $::env(VFV_PLACED_UTIL_MAX)]

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

set bad {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_x $keep_y $die_x $die_y]} { lappend bad [$row getName] }
}
check notch_rows [expr {![llength $bad]}] "[llength $bad] rows reach the notch keep-out [lrange $bad 0 4]"

set bad {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [overlaps [$inst getBBox] $keep_x $keep_y $die_x $die_y]} {
        lappend bad [$inst getName]
    }
}
check notch_cells [expr {![llength $bad]}] "[llength $bad] instances in the notch keep-out [lrange $bad 0 4]"

# pins, on the notch edges too
set bad {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box [expr {$notch_x - 1}] [expr {$notch_y - 1}] [expr {$die_x + 1}] [expr {$die_y + 1}]]} {
                lappend bad [$port getName]
            }
        }
    }
}
check notch_pins [expr {![llength $bad]}] "[llength $bad] pins in or on the notch [lrange $bad 0 4]"

# supply and signal metal
set bad 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box $notch_x $notch_y $die_x $die_y]} { incr bad }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach item [wire_shapes $wire] {
            lassign $item layer via x1 y1 x2 y2
            if {$x1 < $die_x && $x2 > $notch_x && $y1 < $die_y && $y2 > $notch_y} { incr bad }
        }
    }
}
check notch_metal [expr {$bad == 0}] "$bad wire or via shapes in the notch"

# keep-outs that the flow sets
set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
        lappend layers [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $layers} { lappend missing $layer }
}
set placement 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keep_x && [$box yMin] <= $keep_y && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
        set placement 1
    }
}
check notch_keepouts [expr {$placement && ![llength $missing]}] \
    "placement blockage [expr {$placement ? "set" : "missing"}], routing obstructions missing on {$missing}"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set bad {}
set sides {west 0 east 0 south 0}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[string match s_axis_* $name]} {
        set side west
        set layers {M4 M6}
    } elseif {[string match m_axis_* $name]} {
        set side east
        set layers {M4 M6}
    } else {
        set side south
        set layers {M5 M7}
    }
    set pins [$port getBPins]
    if {![llength $pins]} { lappend bad "$name unplaced"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west  { set ok [expr {[$box xMin] == [$die xMin]}] }
                east  { set ok [expr {[$box xMax] == $die_x && [$box yMax] <= $notch_y}] }
                south { set ok [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$ok || $layer ni $layers} {
                lappend bad "$name ($layer [dbu [$box xMin]] [dbu [$box yMin]])"
            }
        }
    }
    dict incr sides $side
}
check pin_sides [expr {![llength $bad]}] "$sides, [llength $bad] off their edge or layer [lrange $bad 0 3]"

# bumps: M9 pads of the supply nets, clear of the notch
set bad {}
set clear [um $::env(VFV_BUMP_NOTCH_CLEARANCE)]
set count 0
foreach name {VDD VSS} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { lappend bad "$name has no pins"; continue }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr count
            if {[[$box getTechLayer] getName] ne "M9" ||
                [overlaps $box [expr {$notch_x - $clear}] [expr {$notch_y - $clear}] $die_x $die_y]} {
                lappend bad "$name ([dbu [$box xMin]] [dbu [$box yMin]])"
            }
        }
    }
}
check bumps [expr {$count > 0 && ![llength $bad]}] "$count bump pins, [llength $bad] off M9 or within the notch clearance"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel [um [expr {0.9 * $::env(VFV_MACRO_CHANNEL)}]]
set grid [$tech getManufacturingGrid]
set bad {}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$core xMax] || [$box yMax] > $die_y} {
        lappend bad "$name outside the core"
    }
    if {[overlaps $box $keep_x $keep_y $die_x $die_y]} { lappend bad "$name in the notch" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name off the manufacturing grid" }

    # The fakeram pins lie on the west edge unmirrored. The pin edge must face
    # a channel of logic, never the die edge or another macro.
    if {$orient eq "R0"} {
        set pin_x [$box xMin]
        set x1 [expr {$pin_x - $channel}]
        set x2 $pin_x
    } elseif {$orient eq "MY"} {
        set pin_x [$box xMax]
        set x1 $pin_x
        set x2 [expr {$pin_x + $channel}]
    } else {
        lappend bad "$name orientation $orient"
        continue
    }
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} { lappend bad "$name pins face the die edge" }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $x1 [$box yMin] $x2 [$box yMax]]} {
            lappend bad "$name pins face [$other getName]"
        }
        if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
check macros [expr {[llength $macros] == 12 && ![llength $bad]}] \
    "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 3]"

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Every row reaches a tap within the kit's distance, including the short rows
# beside macros.
set reach [um $::env(VFV_TAP_REACH)]
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set bad {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { lappend xs $x }
        }
    }
    if {![llength $xs]} { lappend bad "[$row getName] none"; continue }
    set xs  [lsort -integer $xs]
    set gap [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set gap [expr {max($gap, ($right - $left) / 2)}]
    }
    if {$gap > $reach} { lappend bad "[$row getName] [dbu $gap] um" }
}
check taps [expr {![llength $bad]}] "[llength [$block getRows]] rows, [llength $bad] beyond [dbu $reach] um of a tap [lrange $bad 0 3]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set bad 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach item [wire_shapes $wire] {
        lassign $item layer via
        if {$via} continue
        if {[$layer getRoutingLevel] > 7} { incr bad }
    }
}
check routing_layers [expr {$ok && $bad == 0}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) with M1 in the cells, $bad signal shapes above M7"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every cell and macro is on a net of its own kind.
set bad {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supplies [expr {![llength $bad]}] "[llength $bad] supply pins unconnected [lrange $bad 0 3]"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Scan inputs and scan outputs reached from a net through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Port or clock port behind a pin, through repeaters and clock gates.
proc source_port {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set scan_flops 0
set plain {}
set enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain [$inst getName] }
    if {![regexp {^(SDFH|ICG)} $master]} continue
    if {[string match SDFH* $master]} { incr scan_flops }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} { lappend enables [$inst getName] }
}
check scan_flops [expr {![llength $plain] && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain] flops without scan [lrange $plain 0 3]"
check scan_enables [expr {![llength $enables]}] \
    "every scan flop and clock gate enabled from scan_en, [llength $enables] not [lrange $enables 0 3]"

# Each chain from scan_in to scan_out, one scan input at every step.
set chain_file [file join [file dirname $::env(VFV_CHECK_DB)] scan_chains.txt]
set listed {}
if {[file exists $chain_file]} {
    set handle [open $chain_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign [regexp -all -inline {\S+} $line] chain position clock name
        dict lappend listed $chain $name
    }
    close $handle
}

set visited {}
set lengths {}
set bad {}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? "axil_clk" : "clk"}]
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend bad "chain $chain: [llength $loads] scan loads after [llength $members] flops"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { lappend bad "chain $chain ends at $target" }
            break
        }
        set name [$target getName]
        if {[dict exists $visited $name]} {
            lappend bad "chain $chain: $name already on chain [dict get $visited $name]"
            break
        }
        dict set visited $name $chain
        if {[source_port [[$target findITerm CLK] getNet]] ne $clock} {
            lappend bad "chain $chain: $name not clocked from $clock"
        }
        lappend members $name
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend bad "chain $chain: $name has no QN net"
            break
        }
    }
    lappend lengths [llength $members]
    if {[dict exists $listed $chain] && [dict get $listed $chain] ne $members} {
        lappend bad "chain $chain differs from [file tail $chain_file]"
    }
}
if {![dict size $listed]} { lappend bad "no chain list at $chain_file" }
if {[dict size $visited] != $scan_flops} {
    lappend bad "[expr {$scan_flops - [dict size $visited]}] scan flops on no chain"
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} { lappend bad "clk chains differ by $spread flops" }
check scan_chains [expr {![llength $bad]}] "16 chains of $lengths flops [lrange $bad 0 3]"

puts [expr {$failed ? "Floorplan check: FAIL" : "Floorplan check: PASS"}]
exit $failed
