# -----------------------------------------------------------------------------
# scripts/integrator_check.tcl     hand-off views read as the chip reads them
# -----------------------------------------------------------------------------

set views   $::env(VFV_CHECK_VIEWS)
set part    $::env(VFV_CHECK_PART)
set corners {ss tt ff}
set faults  0

proc fault {item message} {
    incr ::faults
    puts "integrator: FAIL ($item) $message"
}

proc note {item message} {
    puts "integrator: ($item) $message"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# -----------------------------------------------------------------------------
# Sign-off configuration
# -----------------------------------------------------------------------------

# Only the array tables below are read. A line that can't be read inside one
# of them stops the check.
set wanted {timing.port timing.clock allow inserted macro}

proc toml_value {text} {
    set text [string trim $text]
    if {[regexp {^\{(.*)\}$} $text -> body]} {
        set result {}
        foreach pair [split $body ,] {
            if {![regexp {^\s*(\S+)\s*=\s*(.+?)\s*$} $pair -> key value]} {
                error "can't read inline table '$text'"
            }
            dict set result $key [toml_value $value]
        }
        return $result
    }
    if {[regexp {^\[(.*)\]$} $text -> body]} {
        return [lmap item [split $body ,] {toml_value $item}]
    }
    if {[regexp {^"(.*)"$} $text -> body]} {
        return $body
    }
    if {[string is double -strict $text]} {
        return $text
    }
    error "can't read value '$text'"
}

proc read_toml {path} {
    set tables {}
    set current ""
    set entry {}
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        regsub {\s+#[^"]*$|^\s*#.*$} $line "" line
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^\[\[(\S+)\]\]$} $line -> name] || [regexp {^\[(\S+)\]$} $line -> name]} {
            if {$current in $::wanted} {
                lappend tables [list $current $entry]
            }
            set current $name
            set entry {}
        } elseif {$current eq "" && [regexp {^include\s*=\s*"(.+)"$} $line -> included]} {
            lappend tables {*}[read_toml [file join $::env(VFV_ROOT) $included]]
        } elseif {$current in $::wanted} {
            if {![regexp {^(\S+)\s*=\s*(.+)$} $line -> key value]} {
                error "$path:$number: can't read '$line'"
            }
            dict set entry $key [toml_value $value]
        }
    }
    if {$current in $::wanted} {
        lappend tables [list $current $entry]
    }
    return $tables
}

set config [read_toml $::env(VFV_CHECK_CONFIG)]

proc tables {name} {
    set found {}
    foreach table $::config {
        if {[lindex $table 0] eq $name} {
            lappend found [lindex $table 1]
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Views as text
# -----------------------------------------------------------------------------

# LEF pins with direction, and their layers and rectangles
set lef_pins   {}
set lef_shapes {}
set lef_layers {}
set lef_macros {}
set pin ""
foreach line [split [read_text $views/vfv.lef] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
        lappend lef_macros $macro
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
        dict set lef_pins $pin ""
        dict set lef_shapes $pin {}
    } elseif {$pin ne "" && [regexp {DIRECTION (\S+) ;} $line -> direction]} {
        dict set lef_pins $pin [string tolower $direction]
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
        if {$layer ni $lef_layers} {
            lappend lef_layers $layer
        }
    } elseif {$pin ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend lef_shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}

# Liberty pins with direction, and the clocks of each pin's arcs
proc read_liberty_pins {path} {
    set pins {}
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            dict set pins "" cell $cell
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set pins $pin direction ""
            dict set pins $pin clocks {}
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
            if {$clock ni [dict get $pins $pin clocks]} {
                dict set pins $pin clocks [concat [dict get $pins $pin clocks] [list $clock]]
            }
        }
    }
    return $pins
}

set liberty {}
foreach corner $corners {
    dict set liberty $corner [read_liberty_pins $views/vfv_$corner.lib]
}

set signal_pins [dict keys [dict filter $lef_pins script {name pin} {
    expr {$name ni {VDD VSS}}
}]]

# =============================================================================
# Top level: abstract, Liberty and bump phase
# =============================================================================

if {[string match top* $part]} {

    # -------------------------------------------------------------------------
    # (a) names and pins of LEF and Liberty
    # -------------------------------------------------------------------------

    if {$lef_macros ne {vfv}} {
        fault a "the LEF holds macros '$lef_macros', not vfv alone"
    }
    foreach corner $corners {
        set pins [dict get $liberty $corner]
        if {[dict get $pins "" cell] ne "vfv"} {
            fault a "vfv_$corner.lib holds cell '[dict get $pins "" cell]', not vfv"
        }
        foreach name [dict keys $pins] {
            if {$name eq ""} continue
            if {![dict exists $lef_pins $name]} {
                fault a "pin $name of vfv_$corner.lib is not in the LEF"
            } elseif {$name ni {VDD VSS} && [dict get $pins $name direction] ne [dict get $lef_pins $name]} {
                fault a "pin $name is [dict get $pins $name direction] in vfv_$corner.lib, [dict get $lef_pins $name] in the LEF"
            }
        }
        foreach name [dict keys $lef_pins] {
            if {![dict exists $pins $name]} {
                fault a "LEF pin $name is not in vfv_$corner.lib"
            }
        }
    }

    # -------------------------------------------------------------------------
    # (a) layers and edges of the abstract
    # -------------------------------------------------------------------------

    read_lef $::env(TECH_LEF)
    read_lef $views/vfv.lef
    set tech   [[ord::get_db] getTech]
    set master [[ord::get_db] findMaster vfv]
    if {$master eq "NULL"} {
        error "integrator: no vfv macro after reading $views/vfv.lef"
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set notch_x $::env(VFV_NOTCH_X)
    set notch_y $::env(VFV_NOTCH_Y)
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

    # A LEF layer unknown to the technology is dropped by the reader, so
    # every shape of the text must come through.
    foreach mterm [$master getMTerms] {
        set read_shapes 0
        foreach mpin [$mterm getMPins] {
            incr read_shapes [llength [$mpin getGeometry]]
        }
        set name [$mterm getName]
        set text_shapes [llength [dict get $lef_shapes $name]]
        if {$read_shapes != $text_shapes} {
            fault a "pin $name has $text_shapes shapes in the LEF, $read_shapes on layers of the technology"
        }
    }
    foreach layer $lef_layers {
        if {[$tech findLayer $layer] eq "NULL"} {
            fault a "the LEF uses layer $layer, which the technology does not have"
        }
    }

    set edges {}
    foreach name $signal_pins {
        foreach shape [dict get $lef_shapes $name] {
            lassign $shape layer x1 y1 x2 y2
            if {[$tech findLayer $layer] eq "NULL"} continue
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level < 1 || $level > $top_level} {
                fault a "signal pin $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
            }
            if {$x1 == 0} {
                set edge west
            } elseif {$x2 == $width && $y2 <= $notch_y} {
                set edge east
            } elseif {$y1 == 0} {
                set edge south
            } elseif {$y2 == $height && $x2 <= $notch_x} {
                set edge north
            } else {
                fault a "signal pin $name at ($x1, $y1) is not on an outer edge of the L"
                continue
            }
            dict incr edges "$edge $layer"
        }
    }
    foreach key [lsort [dict keys $edges]] {
        note a [format "%-12s %4d pins" $key [dict get $edges $key]]
    }

    # clock pins, where the integration notes place them
    foreach {clock layer} {clk M7 axil_clk M7} {
        if {![dict exists $lef_shapes $clock]} {
            fault a "the LEF has no clock pin $clock"
            continue
        }
        lassign [lindex [dict get $lef_shapes $clock] 0] pin_layer x1 y1 x2 y2
        if {$y1 != 0 || $pin_layer ne $layer} {
            fault a "clock pin $clock is on $pin_layer at ($x1, $y1), not on $layer at the south edge"
        } else {
            note a [format "clock pin %-8s %s at x = %.3f um of the south edge" $clock $pin_layer [expr {($x1 + $x2) / 2.0}]]
        }
    }

    foreach {name shapes} $lef_shapes {
        if {$name in {VDD VSS}} {
            foreach shape $shapes {
                if {[lindex $shape 0] ni {M8 M9}} {
                    fault a "supply pin $name has a shape on [lindex $shape 0]"
                }
            }
        }
    }

    # -------------------------------------------------------------------------
    # (a) small top level
    # -------------------------------------------------------------------------

    # one port of the top for each pin or bus of the block
    set buses {}
    foreach name $signal_pins {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
            dict set buses $bus direction [dict get $lef_pins $name]
            if {![dict exists $buses $bus bits]} {
                dict set buses $bus bits {}
            }
            dict set buses $bus bits [concat [dict get $buses $bus bits] $index]
        } else {
            dict set buses $name direction [dict get $lef_pins $name]
            dict set buses $name bits {}
        }
    }
    set top $::env(VFV_CHECK_WORK)/chip.v
    set out [open $top w]
    puts $out "module chip ([join [dict keys $buses] {, }]);"
    foreach {bus fields} $buses {
        set bits [dict get $fields bits]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
        puts $out "  [dict get $fields direction] $range$bus;"
    }
    puts $out "  vfv u_vfv ([join [lmap bus [dict keys $buses] {string cat .$bus ($bus)}] {, }]);"
    puts $out "endmodule"
    close $out

    # One corner a session, because with several corners loaded OpenSTA
    # takes the clock tree of the first model for all of them. The ports are
    # driven from the RVT buffers of that corner.
    set corner [lindex [split $part _] 1]
    read_liberty $views/vfv_$corner.lib
    foreach driver [lsearch -all -inline $::env(ADDITIONAL_LIBS) *INVBUF_RVT_SS*] {
        read_liberty [string map [list _SS_ _[string toupper $corner]_] $driver]
    }
    read_verilog $top
    link_design chip

    # -------------------------------------------------------------------------
    # (a) block at the bump phase
    # -------------------------------------------------------------------------

    # The top's bump array has its VDD bumps at (pitch I, pitch J) with I + J
    # even. The block goes at the nearest position that puts its phase bump
    # on a bump of the same net.
    set bumps {}
    foreach line [split [read_text $views/vfv.bumps] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
        } elseif {[regexp {^pitch\s+(\S+)$} $line -> pitch]} {
        } elseif {[regexp {^phase\s+(\S+)\s+(\S+)\s+(VDD|VSS)$} $line -> phase_x phase_y phase_net]} {
        } elseif {[regexp {^bump\s+(\S+)\s+(VDD|VSS)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name net x y]} {
            lappend bumps [list $name $net $x $y]
        } else {
            error "integrator: can't read '$line' in $views/vfv.bumps"
        }
    }
    if {![info exists pitch] || ![info exists phase_x] || ![llength $bumps]} {
        error "integrator: $views/vfv.bumps has no pitch, phase or bump"
    }

    set steps_x [expr {int(ceil($phase_x / $pitch))}]
    set steps_y [expr {int(ceil($phase_y / $pitch))}]
    if {(($steps_x + $steps_y) % 2 == 0) != ($phase_net eq "VDD")} {
        incr steps_x
    }
    set place_x [expr {$steps_x * $pitch - $phase_x}]
    set place_y [expr {$steps_y * $pitch - $phase_y}]

    set block [ord::get_db_block]
    set inst  [$block findInst u_vfv]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $place_x] [ord::microns_to_dbu $place_y]
    $inst setPlacementStatus FIRM
    note a [format "vfv placed R0 at (%.3f, %.3f) um, bump phase (%.3f, %.3f) %s, pitch %g um" \
        $place_x $place_y $phase_x $phase_y $phase_net $pitch]

    # Each bump must fall on the top's array, on a bump of its net, and on an
    # M9 shape of its net and of no other.
    set origin_x [ord::microns_to_dbu $place_x]
    set origin_y [ord::microns_to_dbu $place_y]
    foreach bump $bumps {
        lassign $bump name net x y
        set chip_x [expr {$place_x + $x}]
        set chip_y [expr {$place_y + $y}]
        set index_x [expr {$chip_x / $pitch}]
        set index_y [expr {$chip_y / $pitch}]
        if {abs($index_x - round($index_x)) > 1e-6 || abs($index_y - round($index_y)) > 1e-6} {
            fault a "bump $name at ($chip_x, $chip_y) in the top is off its bump array"
            continue
        }
        set chip_net [expr {(round($index_x) + round($index_y)) % 2 == 0 ? "VDD" : "VSS"}]
        if {$chip_net ne $net} {
            fault a "bump $name is $net in the bump map, $chip_net in the top's checkerboard"
        }
        set point_x [ord::microns_to_dbu $chip_x]
        set point_y [ord::microns_to_dbu $chip_y]
        set under {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M9"
                        && $point_x >= $origin_x + [$box xMin] && $point_x <= $origin_x + [$box xMax]
                        && $point_y >= $origin_y + [$box yMin] && $point_y <= $origin_y + [$box yMax]} {
                        lappend under [$mterm getName]
                    }
                }
            }
        }
        set under [lsort -unique $under]
        if {$under ne $net} {
            fault a "bump $name ($net) lands on M9 of '$under' in the abstract"
        }
    }
    note a "[llength $bumps] bumps checked at the top level"

    # -------------------------------------------------------------------------
    # (b) port timing of the Liberty against the port budgets
    # -------------------------------------------------------------------------

    # The hand-off SDC of the corner gives each port delay as the budget plus
    # the clock arrival at a reference register. The arrival of each clock is
    # the value that most ports agree on, and no port may have a looser budget
    # than the configuration's.
    set references {}
    foreach line [split [read_text $views/vfv_func_$corner.sdc] \n] {
        if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\s+-add_delay \[get_ports \{(.+)\}\]$} \
                 $line -> direction delay clock side name]} {
            dict set references $name "$clock $side" $delay
        }
    }
    set clock_ports {}
    foreach clock [tables timing.clock] {
        if {"func" ni [dict get $clock modes]} continue
        set name [dict get $clock name]
        lassign [dict get $clock uncertainty_ns] hold setup
        create_clock -name $name -period [expr {1000 * [dict get $clock period_ns]}] [get_ports $name]
        set_clock_uncertainty -setup [expr {1000 * $setup}] [get_clocks $name]
        set_clock_uncertainty -hold  [expr {1000 * $hold}]  [get_clocks $name]
        set_propagated_clock [get_clocks $name]
        lappend clock_ports $name
    }
    if {![llength $clock_ports]} {
        error "integrator: no functional clock in $::env(VFV_CHECK_CONFIG)"
    }

    # ports without arcs must be left so by the configuration
    set arcless {}
    foreach table [concat [tables allow] [tables inserted]] {
        if {[dict exists $table names]} {
            lappend arcless {*}[dict get $table names]
        }
        if {[dict exists $table ports]} {
            lappend arcless {*}[dict get $table ports]
        }
        if {[dict exists $table hold]} {
            lappend arcless {*}[dict keys [dict get $table hold]]
        }
    }

    proc budget {name} {
        set found {}
        foreach port [tables timing.port] {
            if {"func" in [dict get $port modes] && [string match [dict get $port name] $name]} {
                lappend found $port
            }
        }
        return $found
    }

    set budgeted {}
    set arrivals {}
    set budgets  {}
    foreach name $signal_pins {
        if {$name in $clock_ports} continue
        set entries [budget $name]
        if {[llength $entries] != 1} {
            fault b "port $name matches [llength $entries] functional port budgets"
            continue
        }
        set entry [lindex $entries 0]
        set direction [dict get $lef_pins $name]
        set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
        if {![dict exists $entry $key]} {
            fault b "port $name has no $key budget"
            continue
        }
        lassign [dict get $entry $key] budget_min budget_max
        set clocks [dict get $liberty $corner $name clocks]
        foreach other {ss tt ff} {
            if {[lsort [dict get $liberty $other $name clocks]] ne [lsort $clocks]} {
                fault b "port $name has arcs to '$clocks' at [string toupper $corner], '[dict get $liberty $other $name clocks]' at [string toupper $other]"
            }
        }
        if {![llength $clocks]} {
            set listed 0
            foreach pattern $arcless {
                if {$pattern in [list $name [regsub {\[\d+\]$} $name ""]] || [string match $pattern $name]} {
                    set listed 1
                }
            }
            if {!$listed} {
                fault b "port $name has a budget but no arc in vfv_$corner.lib"
            }
            continue
        }

        if {![dict exists $references $name]} {
            fault b "port $name has no delay in vfv_func_$corner.sdc"
            continue
        }
        foreach {key delay} [dict get $references $name] {
            lassign $key clock side
            set budget [expr {1000 * ($side eq "max" ? $budget_max : $budget_min)}]
            set arrival [expr {$direction eq "input" ? $delay - $budget : $budget - $delay}]
            dict lappend arrivals "$clock $side" [format %.1f $arrival]
        }
        dict set budgets $name [list $budget_min $budget_max]
        set port [get_ports $name]
        if {$direction eq "input" && [dict exists $entry driver]} {
            set_driving_cell -lib_cell [dict get $entry driver] -pin Y $port
        }
        if {$direction eq "output" && [dict exists $entry load_ff]} {
            set_load [dict get $entry load_ff] $port
        }
        lappend budgeted $name
    }

    # The clocks are propagated, so OpenSTA times each arc of the model from
    # the model's clock pin and the delays of the SDC are used as written.
    # With ideal clocks it moves each check by the tree of the capturing
    # clock, which no port delay can undo where both clocks capture from one
    # port (rst_n).
    foreach {key values} $arrivals {
        set counts {}
        foreach value $values {
            dict incr counts $value
        }
        set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        dict set reference $key $common
        note b "$key reference arrival $common ps in vfv_func_$corner.sdc"
    }
    foreach name $budgeted {
        set direction [dict get $lef_pins $name]
        set port [get_ports $name]
        lassign [dict get $budgets $name] budget_min budget_max
        foreach {key delay} [dict get $references $name] {
            lassign $key clock side
            set arrival [dict get $reference $key]
            set budget  [expr {$direction eq "input" ? $delay - $arrival : $delay + $arrival}]
            if {$side eq "max" && $budget < 1000 * $budget_max - 0.5 || $side eq "min" && $budget > 1000 * $budget_min + 0.5} {
                fault b [format "port %s: -%s budget %.1f ps in vfv_func_%s.sdc is looser than the configuration's %.1f ps" \
                    $name $side $budget $corner [expr {1000 * ($side eq "max" ? $budget_max : $budget_min)}]]
            }
            set_${direction}_delay -clock $clock -$side $delay -add_delay $port
        }
    }

    set worst {}
    foreach name $budgeted {
        set direction [dict get $lef_pins $name]
        foreach side {max min} {
            # one path for each capturing clock, worst first
            set from  [expr {$direction eq "input" ? "-from" : "-to"}]
            set paths [find_timing_paths $from [get_ports $name] -path_delay $side -sort_by_slack]
            if {![llength $paths]} {
                fault b "port $name has no $side path at [string toupper $corner]"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            set key "$corner $side"
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $name]
            }
            if {$slack < 0} {
                fault b [format "port %s misses its budget by %.1f ps (%s, %s)" $name [expr {-$slack}] \
                    [string toupper $corner] [expr {$side eq "max" ? "setup" : "hold"}]]
            }
        }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] slack name
        note b [format "%-8s worst port slack %8.1f ps at %s" $key $slack $name]
    }
    note b "[llength $budgeted] ports timed against their budgets at [string toupper $corner]"
}

# =============================================================================
# Netlist: constraints and layout
# =============================================================================

if {$part eq "netlist"} {

    # -------------------------------------------------------------------------
    # (c) constraints against the final netlist
    # -------------------------------------------------------------------------

    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach library $::env(SS_LIB_FILES) {
        read_liberty $library
    }
    read_verilog $views/vfv.v
    link_design vfv

    # Every object query of each file must find something in the netlist.
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach mode {func shift} {
        foreach corner $corners {
            set sdc $views/vfv_${mode}_$corner.sdc
            if {[catch {read_sdc $sdc} message]} {
                fault c "$sdc does not read: $message"
                continue
            }
            set count 0
            set text [read_text $sdc]
            set expression [format {\[(%s)\s+(\{[^\}]*\}|[^\]]+)\]} [join $queries |]]
            foreach {match query argument} [regexp -all -inline $expression $text] {
                if {[string index $argument 0] eq "\{"} {
                    set names [string trim $argument "{}"]
                } else {
                    set names [list $argument]
                }
                foreach name $names {
                    incr count
                    if {![llength [$query -quiet {*}$name]]} {
                        fault c "$query $name of [file tail $sdc] matches nothing in vfv.v"
                    }
                }
            }
            if {$count == 0} {
                fault c "[file tail $sdc] names no object"
            }

            # The functional mode holds the scan enable, where the layout
            # flow leaves it free.
            foreach table [tables inserted] {
                foreach {port value} [dict get $table hold] {
                    set held [regexp "set_case_analysis $value \\\[get_ports \\{?$port\\}?\\\]" $text]
                    if {$mode eq "func" && !$held} {
                        fault c "[file tail $sdc] does not hold $port at $value"
                    }
                }
            }
            note c "[file tail $sdc]: $count object queries"
        }
    }

    # -------------------------------------------------------------------------
    # (d) cells of the GDS against the instances of the netlists
    # -------------------------------------------------------------------------

    proc netlist_masters {path} {
        set counts {}
        set channel [open $path]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
                && $master ni {module input output inout wire assign}} {
                dict incr counts $master
            }
        }
        close $channel
        return $counts
    }
    set functional [netlist_masters $views/vfv.v]
    set physical   [netlist_masters $views/vfv_lvs.v]

    set listed 0
    foreach {master count} $functional {
        incr listed $count
    }
    if {$listed != [llength [get_cells *]]} {
        fault d "vfv.v lists $listed instances as text, OpenSTA reads [llength [get_cells *]]"
    }

    # the GDS top cell's instances by cell, and each cell that has no layout
    set script $::env(VFV_CHECK_WORK)/gds_cells.py
    set out [open $script w]
    puts $out {import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("top", " ".join(cell.name for cell in tops))
counts = {}
for inst in tops[0].each_inst():
    name = layout.cell(inst.cell_index).name
    size = inst.na * inst.nb if inst.is_regular_array() else 1
    counts[name] = counts.get(name, 0) + size
for name in sorted(counts):
    empty = layout.cell(layout.cell_by_name(name)).is_empty()
    print("cell", name, counts[name], "empty" if empty else "drawn")}
    close $out
    set gds {}
    foreach line [split [exec $::env(PYTHON_EXE) $script $views/vfv.gds] \n] {
        if {[regexp {^top (.*)$} $line -> tops]} {
            if {$tops ne "vfv"} {
                fault d "the GDS has top cells '$tops', not vfv alone"
            }
        } elseif {[regexp {^cell (\S+) (\d+) (empty|drawn)$} $line -> name count drawn]} {
            dict set gds $name $count
            if {$drawn eq "empty"} {
                set macro 0
                foreach table [tables macro] {
                    if {[dict get $table name] eq $name} {
                        set macro 1
                    }
                }
                if {!$macro} {
                    fault d "cell $name of the GDS has no layout and is not a macro of the configuration"
                }
            }
        } else {
            error "integrator: can't read '$line' from $script"
        }
    }

    # The GDS also holds the vias of the routing, one cell for each via
    # definition, which are no instances of the netlists.
    foreach name [dict keys $gds] {
        if {[[ord::get_db] findMaster $name] eq "NULL"} {
            if {![string match VIA_* $name]} {
                fault d "cell $name of the GDS is neither a master of the libraries nor a via"
            }
            dict unset gds $name
        }
    }

    foreach master [lsort -unique [concat [dict keys $gds] [dict keys $physical]]] {
        set in_gds [expr {[dict exists $gds $master] ? [dict get $gds $master] : 0}]
        set in_netlist [expr {[dict exists $physical $master] ? [dict get $physical $master] : 0}]
        if {$in_gds != $in_netlist} {
            fault d "$master: $in_gds instances in the GDS, $in_netlist in vfv_lvs.v"
        }
    }
    foreach {master count} $functional {
        if {![dict exists $physical $master] || [dict get $physical $master] != $count} {
            fault d "$master: $count instances in vfv.v, not so in vfv_lvs.v"
        }
    }
    set total 0
    foreach {master count} $gds {
        incr total $count
    }
    note d "GDS $total instances of [dict size $gds] cells, vfv.v [llength [get_cells *]] instances"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {![string match top* $part] && $part ne "netlist"} {
    error "integrator: VFV_CHECK_PART is top_CORNER or netlist, not '$part'"
}
if {$faults} {
    puts "integrator: FAIL, $faults faults in the $part views"
    exit 1
}
puts "integrator: PASS, $part views"
exit 0
