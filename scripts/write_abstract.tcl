# -----------------------------------------------------------------------------
# scripts/write_abstract.tcl     LEF abstract, bump map and netlists
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set views $::env(VFV_VIEWS_DIR)

read_db $::env(VFV_VIEWS_DB)
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x $::env(VFV_NOTCH_X)
set notch_y $::env(VFV_NOTCH_Y)

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# -----------------------------------------------------------------------------
# Supply pads and straps
# -----------------------------------------------------------------------------

# Pads are the M9 pins of VDD and VSS. Straps are the M8 and M9 stripes.
set supply_layers {M8 M9}
set pads   {}
set straps {}
foreach net {VDD VSS} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
        error "views: no $net pin in $::env(VFV_VIEWS_DB)"
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend pads [list $net [[$box getTechLayer] getName] {*}[microns $box]]
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                lappend straps [list $net [[$box getTechLayer] getName] {*}[microns $box]]
            }
        }
    }
}
if {![llength $pads] || ![llength $straps]} {
    error "views: [llength $pads] supply pads and [llength $straps] M8 and M9 straps in $::env(VFV_VIEWS_DB)"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set lef $views/vfv.lef
write_abstract_lef -bloat_occupied_layers $lef.full

# Signal layers up to the top routing layer are obstructed over the two
# rectangles of the L, so that the chip can place and route the MAC in the
# notch. The bloated obstructions on other layers are dropped, and M8 and M9
# are given exactly by the supply pins below.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set signal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend signal_layers [$layer getName]
    }
}

set source [open $lef.full]
set out    [open $lef w]
set section ""
set obstructed {}
while {[gets $source line] >= 0} {
    set word [string trim $line]
    if {$section eq "" && [regexp {^PIN (VDD|VSS)$} $word]} {
        set section supply
    } elseif {$section eq "" && $word eq "OBS"} {
        set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^LAYER (\S+) ;} $word -> layer]} {
        if {$layer in $signal_layers} {
            lappend obstructed $layer
        }
    } elseif {$section eq "obstruction" && $word eq "END"} {
        set section ""
        continue
    } elseif {$section eq "supply" && [regexp {^END (VDD|VSS)$} $word]} {
        set section ""
        continue
    } elseif {$section eq "" && $word eq "END vfv"} {

        # supply pins
        foreach net {VDD VSS} use {POWER GROUND} {
            puts $out "  PIN $net"
            puts $out "    DIRECTION INOUT ;"
            puts $out "    USE $use ;"
            foreach shape [concat $pads $straps] {
                lassign $shape shape_net layer x1 y1 x2 y2
                if {$shape_net eq $net} {
                    puts $out "    PORT"
                    puts $out "      LAYER $layer ;"
                    puts $out [format "        RECT  %g %g %g %g ;" $x1 $y1 $x2 $y2]
                    puts $out "    END"
                }
            }
            puts $out "  END $net"
        }

        # obstructions
        puts $out "  OBS"
        foreach layer $signal_layers {
            if {$layer in $obstructed} {
                puts $out "    LAYER $layer ;"
                puts $out [format "     RECT  0 0 %g %g ;" $width $notch_y]
                puts $out [format "     RECT  0 %g %g %g ;" $notch_y $notch_x $height]
            }
        }
        puts $out "  END"
    }
    if {$section eq ""} {
        puts $out $line
    }
}
close $source
close $out
file delete $lef.full

set missing {}
foreach layer $signal_layers {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
if {[llength $missing]} {
    error "views: write_abstract_lef left no obstruction on $missing"
}
utl::info FLW 962 [format "Views: obstructions on %s, %d pads and %d straps on %s." \
    [join $signal_layers ,] [llength $pads] [llength $straps] [join $supply_layers ,]]

# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------

# Bump centres come from the flow's own bump map, pads from the database.
# A bump's pad is drawn as M9 strips inside its footprint. Every bump must
# have strips of its own net only, and every strip must lie under one bump.
set pitch $::env(VFV_BUMP_PITCH)
set half  [expr {$::env(VFV_BUMP_SIZE) / 2.0}]
set flow_map $::env(VFV_VIEWS_BUMPS)
set bumps {}
set source [open $flow_map]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+(VDD|VSS)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name net x y]} {
        error "views: can't read '$line' in $flow_map"
    }
    lappend bumps [list $name $net $x $y]
}
close $source
if {![llength $bumps]} {
    error "views: no bump in $flow_map"
}

set used {}
set rows {}
foreach bump $bumps {
    lassign $bump name net x y
    set found {}
    foreach pad $pads {
        lassign $pad pad_net layer x1 y1 x2 y2
        if {$x1 >= $x - $half - 1e-3 && $x2 <= $x + $half + 1e-3 &&
            $y1 >= $y - $half - 1e-3 && $y2 <= $y + $half + 1e-3} {
            lappend found $pad
        }
    }
    set nets [lsort -unique [lmap pad $found {lindex $pad 0}]]
    if {![llength $found] || $nets ne [list $net]} {
        error "views: bump $name ($net at $x $y) has [llength $found] pad strips in its footprint ([join $nets])"
    }
    lassign [lindex $found 0] pad_net layer box_x1 box_y1 box_x2 box_y2
    foreach pad $found {
        lassign $pad pad_net layer x1 y1 x2 y2
        set box_x1 [expr {min($box_x1, $x1)}]
        set box_y1 [expr {min($box_y1, $y1)}]
        set box_x2 [expr {max($box_x2, $x2)}]
        set box_y2 [expr {max($box_y2, $y2)}]
        lappend used $pad
    }
    lappend rows [list $name $net $x $y $box_x1 $box_y1 $box_x2 $box_y2]
}
foreach pad $pads {
    if {$pad ni $used} {
        error "views: pad $pad carries no bump of $flow_map"
    }
}

# The phase is the array position nearest the block origin, with the net
# that the checkerboard puts there.
lassign [lindex $bumps 0] name net x y
set phase_x [expr {fmod($x, $pitch)}]
set phase_y [expr {fmod($y, $pitch)}]
foreach bump $bumps {
    lassign $bump name other bump_x bump_y
    set steps_x [expr {($bump_x - $phase_x) / $pitch}]
    set steps_y [expr {($bump_y - $phase_y) / $pitch}]
    if {abs($steps_x - round($steps_x)) > 1e-6 || abs($steps_y - round($steps_y)) > 1e-6} {
        error "views: bump $name at $bump_x $bump_y is off the $pitch um array through $x $y"
    }
    set parity [expr {(round($steps_x) + round($steps_y)) % 2}]
    set phase_net [expr {$parity == 0 ? $other : ($other eq "VDD" ? "VSS" : "VDD")}]
    if {[info exists origin_net] && $phase_net ne $origin_net} {
        error "views: bump $name breaks the VDD and VSS checkerboard"
    }
    set origin_net $phase_net
}

set out [open $views/vfv.bumps w]
puts $out "# vfv bump map, generated by scripts/write_abstract.tcl"
puts $out "# database $::env(VFV_VIEWS_DB)"
puts $out "# um from the block origin, pads on M9"
puts $out [format "pitch %8.3f" $pitch]
puts $out [format "phase %8.3f %8.3f %s" $phase_x $phase_y $origin_net]
puts $out [format "# %-10s %-4s %8s %8s %8s %8s %8s %8s" name net x y x1 y1 x2 y2]
foreach row $rows {
    puts $out [format "bump  %-10s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
close $out
utl::info FLW 963 [format "Views: %d bumps, phase (%.3f, %.3f) %s at %g um pitch." \
    [llength $rows] $phase_x $phase_y $origin_net $pitch]

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The functional netlist leaves out taps, fillers and decaps. The LVS netlist
# keeps them with their supply pins.
write_verilog -remove_cells [find_physical_only_masters] $views/vfv.v
write_verilog -include_pwr_gnd $views/vfv_lvs.v
