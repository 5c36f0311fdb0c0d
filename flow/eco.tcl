# -----------------------------------------------------------------------------
# flow/eco.tcl         slew, setup and hold repair on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Extracted parasitics at both corners
# -----------------------------------------------------------------------------

# Cut resistances as the platform's estimates give them, in ohms, so that
# extraction here matches the sign-off's.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef

# Changed nets take global-route estimates, the rest the extraction.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

proc vfv_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers
set before [vfv_net_pins $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# SRAM clock pins first, so that the repairs see their final clocks. A fault
# there leaves the clocks as routed and the run goes on, with the warning in
# the log.
set ::vfv_eco_clock_insts {}
if {[catch {
    source $::env(VFV_ROOT)/flow/eco_clock.tcl
    source $::env(VFV_ROOT)/flow/eco_tree.tcl
} message]} {
    utl::warn FLW 944 "Routed ECO: SRAM clock step stopped ($message), clocks left as routed."
}

repair_design_helper

# Setup first. Hold repair may then not take back what setup gained, so it
# runs without -allow_setup_violations, after the scan links have their own
# delay cells at the SI pins.
# The margin covers the step from global-route estimates to extraction on
# the nets that the ECO changes and routes again; the rest keep their wires.
set vfv_eco_setup_margin 5
repair_timing -setup -setup_margin $vfv_eco_setup_margin -skip_last_gasp -verbose

# Only new and resized cells may move: every other cell is locked while the
# scan hold cells and the hold repair are legalised. Where the locked cells
# leave no room, every cell is freed and legalisation runs again, at the cost
# of more rerouted nets.
set ::vfv_locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {$name in $::vfv_eco_clock_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::vfv_locked $inst
    }
}
utl::info FLW 941 "Routed ECO: [llength $::vfv_locked] of [llength [$block getInsts]] cells locked for legalisation."

proc vfv_unlock {} {
    foreach inst $::vfv_locked {
        $inst setPlacementStatus PLACED
    }
    set ::vfv_locked {}
}

proc vfv_legalise {} {
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 942 "Routed ECO: legalisation with locked cells failed ($message), so every cell is freed."
        vfv_unlock
        detailed_placement
    }
}

# The scan hold script keeps the extracted parasitics here.
set ::vfv_scan_hold_parasitics keep
source $::env(VFV_ROOT)/flow/scan_hold.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

vfv_legalise
vfv_unlock
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the detailed
# router takes them again.
set after [vfv_net_pins $block]
set rerouted 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 940 "Routed ECO: $rerouted routed nets to route again."
global_route -end_incremental

# The router keeps the wires of every net that still has them: in its first
# three passes it routes only the nets without wires, and later passes touch
# a kept net only at a violation. Its track assignment, though, lays out every
# net that has guides, and the routed database keeps the guides of every net,
# so run D's first ECO laid out all 805,000 wires again over the kept ones
# (1,476,769 violations at 30% of the first pass). Only the nets to route keep
# their guides. A net to route without a guide stops the stage; where the
# incremental global route left one, the whole design is routed globally once
# more and the guides are cut back again.
proc vfv_route_guides {block} {
    set to_route 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr to_route
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    return [list $to_route $unguided]
}
lassign [vfv_route_guides $block] to_route unguided
if {[llength $unguided] > 0} {
    utl::warn FLW 945 "Routed ECO: [llength $unguided] of $to_route nets to route have no guide\
        (first [lindex $unguided 0]), so every net is routed globally again."
    global_route -allow_congestion
    lassign [vfv_route_guides $block] to_route unguided
    if {[llength $unguided] > 0} {
        error "Routed ECO: [llength $unguided] nets to route still have no guide (first [lindex $unguided 0])."
    }
}
utl::info FLW 946 "Routed ECO: $to_route nets to route, each with its guides; the other nets keep their wires and lose their guides."

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

# The router can stop on a pin of an untouched net that it finds without an
# access point (DRT-1231). The nets of that pin's cell then lose their wires
# too, and routing starts again, at most twice.
proc vfv_inaccessible_cells {} {
    set cells {}
    foreach log [glob -nocomplain $::env(LOG_DIR)/6_0_eco*.log] {
        set file [open $log]
        set text [read $file]
        close $file
        set pins {}
        foreach {match pin} [regexp -all -inline {DRT-[0-9]+\] Pin (\S+) does not have} $text] {
            lappend pins $pin
        }
        foreach {match pin} [regexp -all -inline {DRT-[0-9]+\] No access point for (\S+/\S+) \(} $text] {
            lappend pins $pin
        }
        foreach pin $pins {
            lappend cells [string map {\\ {}} [file dirname $pin]] [file dirname $pin]
        }
    }
    return [lsort -unique $cells]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
    incr attempt
    set freed 0
    foreach name [vfv_inaccessible_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
    }
    if {$attempt > 2 || $freed == 0} {
        error "Routed ECO: detailed routing failed ($message)"
    }
    # the freed nets need guides again
    global_route -allow_congestion
    lassign [vfv_route_guides $block] to_route unguided
    if {[llength $unguided] > 0} {
        error "Routed ECO: [llength $unguided] nets to route have no guide after the retry's global route."
    }
    utl::warn FLW 943 "Routed ECO: routing stopped ($message), $freed nets at cells without pin access freed, attempt [expr {$attempt + 1}]."
}

# Rerouted long nets can break the antenna rule again.
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
