# -----------------------------------------------------------------------------
# scripts/write_timing_views.tcl   Liberty, SPEF and SDC of one corner
# -----------------------------------------------------------------------------

# With several corners loaded, the fast view gets the slow clock-to-output
# delay, so every session loads exactly one.
if {[llength $::env(CORNERS)] != 1} {
    error "views: one corner a session, CORNERS is '$::env(CORNERS)'"
}
set views  $::env(VFV_VIEWS_DIR)
set design $::env(VFV_VIEWS_DB)
set mode   $::env(VFV_VIEWS_MODE)
if {$mode ni {func shift}} {
    error "views: VFV_VIEWS_MODE is func or shift, not '$mode'"
}

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The functional session writes the SPEF, and the shift session reads it.
set spef $views/vfv_$corner.spef

if {$mode eq "shift"} {
    read_spef $spef
} elseif {$::env(VFV_VIEWS_PARASITICS) eq "extract"} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        error "views: $design has no routed net to extract"
    }
    utl::info FLW 960 "Views: $routed routed nets."

    # The platform's rules hold one process corner, so both SPEF views carry
    # the same extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete -force vfv.totCap
    read_spef $spef
} elseif {$::env(VFV_VIEWS_PARASITICS) eq "placement"} {
    estimate_parasitics -placement -spef_file $spef
} else {
    error "views: VFV_VIEWS_PARASITICS is extract or placement, not '$::env(VFV_VIEWS_PARASITICS)'"
}

# -----------------------------------------------------------------------------
# Constraints of the mode
# -----------------------------------------------------------------------------

# Driving cells and port delays are held back until the timing model is
# written, because write_timing_model counts the clock port's driver into
# every arc.
set held_drivers {}
set held_delays  {}
rename set_driving_cell held_driving_cell
rename set_input_delay  held_input_delay
rename set_output_delay held_output_delay
proc set_driving_cell {args} { lappend ::held_drivers $args }
proc set_input_delay  {args} { lappend ::held_delays [list input  $args] }
proc set_output_delay {args} { lappend ::held_delays [list output $args] }

# The layout flow may leave scan_en free, but the functional views hold it
# at 0.
unset -nocomplain ::env(VFV_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? $::env(VFV_SDC_FUNC) : $::env(VFV_SDC_SHIFT)}]
source $sdc

if {![llength $held_drivers] || ![llength $held_delays]} {
    error "views: $sdc sets no driving cell or no port delay"
}

# -----------------------------------------------------------------------------
# Timing model, functional mode
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
    write_timing_model -library_name vfv_$corner -cell_name vfv $views/vfv_$corner.lib
}

# -----------------------------------------------------------------------------
# Port budgets as numbers
# -----------------------------------------------------------------------------

rename set_driving_cell {}
rename set_input_delay  {}
rename set_output_delay {}
rename held_driving_cell set_driving_cell
rename held_input_delay  set_input_delay
rename held_output_delay set_output_delay

foreach words $held_drivers {
    set_driving_cell {*}$words
}

# A delay given against a reference register becomes the budget plus that
# register's clock arrival at this corner, late for -max and early for -min,
# as OpenSTA applies it. The written SDC then times the ports as sign-off
# does and needs no script of the block.
foreach held $held_delays {
    lassign $held direction words
    set reference [lsearch -exact $words -reference_pin]
    if {$reference >= 0} {
        set pin   [lindex $words [expr {$reference + 1}]]
        set words [lreplace $words $reference [expr {$reference + 1}]]
        set delay [lsearch -regexp $words {^-?[0-9]+(\.[0-9]*)?$}]
        set sides {}
        foreach side {-max -min} {
            if {$side in $words} {
                lappend sides $side
            }
        }
        if {$delay < 0 || [llength $sides] != 1 || "-clock_fall" in $words} {
            error "views: can't resolve set_${direction}_delay $words"
        }
        set arrival [get_property $pin arrival_[string range $sides 1 end]_rise]
        set sign    [expr {$direction eq "input" ? 1 : -1}]
        lset words $delay [expr {[lindex $words $delay] + $sign * $arrival}]
    }
    set_${direction}_delay {*}$words
}

foreach clock [all_clocks] {
    set name [get_property $clock name]
    utl::info FLW 961 [format "Views: %s mean arrival %.1f ps at %s in %s." $name [mean_clock_arrival $name] $corner $mode]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp $views/vfv_${mode}_$corner.sdc
