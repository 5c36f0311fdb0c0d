# -----------------------------------------------------------------------------
# flow/post_global_route.tcl   clock fixes, slew, setup and hold on global routes
# -----------------------------------------------------------------------------

# Global-route parasitics track extraction within a few picoseconds on the
# worst paths (run D: -13.4 ps here, -20.1 ps at sign-off; hold -23.7 and
# -25.4 ps). Every repair therefore runs here, before the one detailed
# route, since a routed ECO's detailed routing holds every kept wire in each
# worker and ran out of memory on this machine (run D's ECO, 44 GB at 20%
# of the first pass).

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# The clock steps of the routed ECO (flow/eco_clock.tcl, flow/eco_tree.tcl)
# are left out here. A net they estimate alone takes the tree's M5 wire
# model, which read leaf nets at 40% of their global-route slew (a 1.4 um
# move read as 80 to 34 ps), and on run D's global-route database their
# estimates left the parasitics inconsistent for the slew repair that
# follows (EST-0104). The port register step found no clock net near
# u_egress.m_axis_tvalid early enough to take it.
global_route -start_incremental
repair_design_helper

# The setup margin covers the step from these estimates to extraction, which
# was 7 ps on run D's worst path.
set grt_setup_margin 10
repair_timing -setup -setup_margin $grt_setup_margin \
    -repair_tns $::env(VFV_GRT_TNS_PERCENT) -verbose

# Hold after setup, without room to take setup back. The scan links get
# their delay cells at the SI pins first.
set ::vfv_scan_hold_parasitics keep
source $::env(VFV_ROOT)/flow/scan_hold.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
