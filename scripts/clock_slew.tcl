# -----------------------------------------------------------------------------
# scripts/clock_slew.tcl      clock tree slew at one corner and mode
# -----------------------------------------------------------------------------

set corner  $::env(VFV_CORNER)
set mode    $::env(VFV_MODE)
set limit   $::env(VFV_SLEW_MAX_PS)
set scratch $::env(VFV_CLOCK_DIR)
file mkdir $scratch
cd $scratch

# each line to the log and to the report
set report [open [file join $scratch clock_slew.rpt] w]
proc line {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    line "FAIL   $text"
    line "Clock slew at $::corner in $::mode: FAIL"
    close $::report
    exit 1
}

set libs_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libs_name)] || ![llength $::env($libs_name)]} {
    fail "no Liberty files for corner $corner ($libs_name is not set)"
}
foreach lib $::env($libs_name) {
    read_liberty $lib
}
read_db $::env(VFV_CHECK_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The flow's setting frees scan_en, and sign-off holds it by mode.
unset -nocomplain ::env(VFV_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set sdc [dict get {func VFV_SDC_FUNC shift VFV_SDC_SHIFT} $mode]
source $::env($sdc)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Parasitics are read once the SDC has made the clocks propagated, since an
# estimate made before leaves the clock nets without wire.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set spef [expr {[info exists ::env(VFV_SPEF)] ? $::env(VFV_SPEF) : ""}]
    if {$spef eq "" || ![file readable $spef]} {
        fail "routed layout, but no SPEF to read (VFV_SPEF '$spef')"
    }
    read_spef $spef
    set parasitics "extracted, $spef"
} elseif {[info exists ::env(VFV_GRT_SPEF)] && $::env(VFV_GRT_SPEF) ne ""} {
    if {![file readable $::env(VFV_GRT_SPEF)]} {
        fail "no global-route SPEF $::env(VFV_GRT_SPEF)"
    }
    read_spef $::env(VFV_GRT_SPEF)
    set parasitics "global-route estimate, $::env(VFV_GRT_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (no routed nets)"
}

# -----------------------------------------------------------------------------
# Tree pins
# -----------------------------------------------------------------------------

# Each clock is followed from its port through buffers, inverters, muxes and
# the clock pins of the gates, down to register and SRAM clock pins.
proc tree_pins {net} {
    set pins {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net   [lindex $nets end]
        set nets  [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [$inst getMaster]
            set name   "[$inst getName]/[[$term getMTerm] getName]"
            if {[$term isOutputSignal]} {
                dict set pins $name driver
                continue
            }
            if {![$term isInputSignal]} continue
            if {[$master isBlock]} {
                dict set pins $name sram
            } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
                dict set pins $name register
            } elseif {[string match ICG* [$master getName]]} {
                if {[[$term getMTerm] getName] ne "CLK"} {
                    dict set pins $name enable
                    continue
                }
                dict set pins $name gate
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                dict set pins $name buffer
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $pins
}

proc ps {seconds} { expr {$seconds * 1e12} }

sta::worst_slack_cmd max

# clock -> {pin -> {kind slew}}
set slews {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [$clock sources]
    if {![llength $sources]} {
        fail "$clock_name has no source pin"
    }
    foreach source $sources {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "$clock_name: source [get_full_name $source] is not a connected port"
        }
        set port_slew [ps [tcl::mathfunc::max [[lindex [$source vertices] 0] slew rise max] \
                                              [[lindex [$source vertices] 0] slew fall max]]]
        dict set slews $clock_name [get_full_name $source] [list port $port_slew]
        dict for {name kind} [tree_pins [$port getNet]] {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                fail "$clock_name: $name is in the layout but not in the timing graph"
            }
            set vertex [lindex [$pin vertices] 0]
            set slew [ps [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]]
            if {$slew <= 0.0} {
                fail "$clock_name: $name has no slew"
            }
            dict set slews $clock_name $name [list $kind $slew]
        }
    }
    if {[dict size [dict get $slews $clock_name]] < 2} {
        fail "$clock_name reaches no tree pin"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

line "Clock slew at corner $corner in mode $mode, $::env(VFV_CHECK_DB)"
line "Parasitics: $parasitics"
line "Slew: worst of rise and fall, late, at every pin of each clock tree; limit $limit ps"
line ""
line [format "%-9s %7s %9s %5s %7s %6s %8s %6s  %s" clock pins registers srams buffers gates "max ps" over "worst pin"]

set over {}
foreach clock_name [dict keys $slews] {
    set counts [dict create register 0 sram 0 buffer 0 gate 0]
    set worst 0.0
    set worst_pin -
    set clock_over 0
    dict for {name figures} [dict get $slews $clock_name] {
        lassign $figures kind slew
        dict incr counts $kind
        if {$slew > $worst} { set worst $slew; set worst_pin $name }
        if {$slew > $limit} {
            lappend over [list $slew $clock_name $kind $name]
            incr clock_over
        }
    }
    line [format "%-9s %7d %9d %5d %7d %6d %8.1f %6d  %s" $clock_name [dict size [dict get $slews $clock_name]] \
        [dict get $counts register] [dict get $counts sram] [dict get $counts buffer] [dict get $counts gate] \
        $worst $clock_over $worst_pin]
}
line ""

# Every pin over the limit goes to the report, with the cell that drives
# it, and the worst 30 to the log as well.
if {[llength $over]} {
    line [format "%8s  %-9s %-9s %-50s %s" "slew ps" clock kind pin "driven by"]
    set listed 0
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry slew clock_name kind name
        set driver -
        set term [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            set output [[$term getNet] getFirstOutput]
            if {$output ne "NULL"} {
                set driver "[[$output getInst] getName] ([[[$output getInst] getMaster] getName])"
            }
        }
        set text [format "%8.1f  %-9s %-9s %-50s %s" $slew $clock_name $kind $name $driver]
        if {[incr listed] <= 30} {
            line $text
        } else {
            puts $::report $text
        }
    }
    line ""
}

set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
line [format "%-5s  clock_slew  %d tree pins over %s ps at %s in %s" $verdict [llength $over] $limit $corner $mode]
line "Clock slew at $corner in $mode: $verdict"
close $report
if {[llength $over]} { exit 1 }
