# -----------------------------------------------------------------------------
# flow/post_cts.tcl    SRAM clocks, slew, skew, constraints, repair
# -----------------------------------------------------------------------------

source $::env(VFV_ROOT)/flow/cts_sram_clocks.tcl
source $::env(VFV_ROOT)/flow/cts_enable.tcl
source $::env(VFV_ROOT)/flow/cts_slew.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------

# The chains are sized on propagated clocks. The SDC is read once they are in,
# because OpenSTA can't replace an input delay that has a reference pin.
set ::clock_tree_built 1
source $::env(VFV_ROOT)/flow/cts_skew.tcl
detailed_placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival at the registers.
estimate_parasitics -placement
source $::env(VFV_SDC_FUNC)

# -----------------------------------------------------------------------------
# Scan chain order on the built tree
# -----------------------------------------------------------------------------

# The chains are re-stitched here, once every register has its leaf and
# before repair times the links.

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
