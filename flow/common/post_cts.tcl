# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# Settings
#   BLOCK_SDC_FILE  the block's own SDC, since SDC_FILE is unset by now

# The SDC is read again now that the tree exists, so that at_mean_arrival
# counts the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
global_connect
estimate_parasitics -placement
