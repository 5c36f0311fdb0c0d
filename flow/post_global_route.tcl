# -----------------------------------------------------------------------------
# flow/post_global_route.tcl   slew and setup repair on global routes
# -----------------------------------------------------------------------------

# Global-route parasitics track extraction within a few picoseconds on run
# A's worst paths, where placement estimates missed the detours by 180 ps.
# Setup is repaired here first, alone, since joint repair on 85,000
# instances gained about one endpoint a second. A second setup round, the
# and hold follow in flow/grt_repair.tcl.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
source $::env(VFV_ROOT)/flow/grt_clock_slew.tcl
report_worst_slack -max
report_tns

repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(VFV_GRT_TNS_PERCENT) -skip_last_gasp -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

source $::env(VFV_ROOT)/flow/grt_repair.tcl

# Global-route parasitics of the repaired design, read by the clock checks
# on this database. With two corners loaded the writer names one file a
# corner (5_1_grt_ss.spef, 5_1_grt_ff.spef), and both hold the same values.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
