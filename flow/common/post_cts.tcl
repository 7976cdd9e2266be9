# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# The SDC is read again now that the tree exists, so that at_mean_arrival
# counts the port budgets from the registers' mean clock arrival. SDC_FILE
# is unset by this stage, so the SDC comes by a name of its own.
set ::clock_tree_built 1
source $::env(SPARE_CLOCKS_TCL)
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
global_connect
estimate_parasitics -placement
