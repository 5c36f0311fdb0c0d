# -----------------------------------------------------------------------------
# flow/post_cts.tcl    SRAM clocks, slew, skew, constraints, repair
# -----------------------------------------------------------------------------

# placeholder roots, beside the builder's own
foreach clock {clk axil_clk} {
    if {[[ord::get_db_block] findInst ${clock}_root] eq "NULL"} {
        utl::error FLW 929 "placeholder root ${clock}_root is not in the design"
    }
}
remove_buffers clk_root axil_clk_root
set ::vfv_clock_pin_step "tree"
source $::env(VFV_ROOT)/flow/cts_clock_pins.tcl

source $::env(VFV_ROOT)/flow/cts_sram_clocks.tcl
source $::env(VFV_ROOT)/flow/cts_enable.tcl
source $::env(VFV_ROOT)/flow/cts_slew.tcl
set ::vfv_clock_pin_step "slew split"
source $::env(VFV_ROOT)/flow/cts_clock_pins.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------

# The chains are sized on propagated clocks. The SDC is read once they are in,
# because OpenSTA can't replace an input delay that has a reference pin.
set ::clock_tree_built 1
source $::env(VFV_ROOT)/flow/cts_skew.tcl
detailed_placement
set ::vfv_clock_pin_step "delay chains"
source $::env(VFV_ROOT)/flow/cts_clock_pins.tcl

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival at the registers.
estimate_parasitics -placement
source $::env(VFV_SDC_FUNC)

# -----------------------------------------------------------------------------
# Scan chains on the built tree
# -----------------------------------------------------------------------------

# Links joined flops of leaves up to 60 ps apart at FF when stitched before
# the tree. They are stitched again along the leaf nets, and the SI pins
# that still miss hold get delay buffers of their own, off the functional
# paths.
source $::env(VFV_ROOT)/flow/scan_reorder.tcl
source $::env(VFV_ROOT)/flow/scan_hold.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

source $::env(VFV_ROOT)/flow/cts_port_regs.tcl
