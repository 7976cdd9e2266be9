# ============================================================================
# global_place_post.tcl
# Spare groups, then snapshot registers released
# ============================================================================

# The spare groups go in while the gap rows above the snapshot registers
# are still blocked, so that no group lands in the gaps beside D.
source [file join $::env(BULLDOG_FLOW_DIR) .. common spare_cells.tcl]

if {[info exists ::env(SNAPSHOT_PLACEMENT)] && $::env(SNAPSHOT_PLACEMENT) == 1} {
  source $::env(BULLDOG_FLOW_DIR)/snapshot_release.tcl
}
