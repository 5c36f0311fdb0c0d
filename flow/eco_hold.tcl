# -----------------------------------------------------------------------------
# flow/eco_hold.tcl    hold repair on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics at both corners
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
report_worst_slack -min
report_tns -min

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# pins of every net before repair, to find the nets to route again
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

# Hold repair refuses a buffer on any pin whose driver also has a setup
# miss, and most scan links start at flops on such paths. The buffers go
# at the scan inputs, on paths with a whole shift cycle of setup slack, so
# the repair may proceed.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the detailed
# router takes them again.
set after [vfv_net_pins $block]
set rerouted 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 940 "Hold repair: $rerouted routed nets to route again."
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
