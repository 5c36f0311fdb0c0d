# -----------------------------------------------------------------------------
# flow/grt_clock_slew.tcl  clock nets split on global-route parasitics
# -----------------------------------------------------------------------------

# The placement estimate reads most clock nets within a few percent of their
# global routes, but not the sparse nets whose routes go round macros (up to
# four times the estimated slew on run L's tree). Those are split once more
# here, before the repairs at global route see the tree.
set handle [open $::env(VFV_SDC_FUNC)]
set found [regexp -line {^\s*set_max_transition\s+-clock_path\s+(\S+)} [read $handle] -> ::vfv_slew_limit]
close $handle
if {!$found} {
    utl::error FLW 917 "$::env(VFV_SDC_FUNC) sets no clock-path slew limit"
}

set ::vfv_slew_parasitics -global_routing
set ::vfv_slew_prefix     clkgrt
set ::vfv_slew_passes     1
set ::vfv_slew_copy       0
set ::vfv_slew_margin     10
global_route -start_incremental
source $::env(VFV_ROOT)/flow/cts_slew.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
