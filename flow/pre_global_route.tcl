# -----------------------------------------------------------------------------
# flow/pre_global_route.tcl   constraints on the built tree for routing
# -----------------------------------------------------------------------------

# The stage loads the SDC written after the tree, whose port budgets hold
# the clock arrivals of that moment as numbers. Sourcing the SDC again makes
# them follow the tree as it is now, after hold repair.
set ::clock_tree_built 1
source $::env(VFV_SDC_FUNC)
