# ============================================================================
# handoff_sdc.tcl
# One mode's constraints of a routed level, as read
# ============================================================================

# Runs through the ORFS 'run' target, which exports CORNERS and each
# corner's *_LIB_FILES. VIEW_SPEFS pairs every corner with its SPEF.

# ============================================================================
# Corners
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(VIEW_ODB)

set spefs $::env(VIEW_SPEFS)
foreach corner $::env(CORNERS) {
  if {![dict exists $spefs $corner]} {
    error "handoff_sdc.tcl: no SPEF given for corner $corner"
  }
  read_spef -corner $corner [dict get $spefs $corner]
}

# ============================================================================
# Mode constraints
# ============================================================================

# The parasitics are read first, because the port budgets count from the
# mean clock arrival that the SDC measures while it is read. With every
# corner loaded, the reference register is the one nearest the mean at all
# of them.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
source $::env(VIEW_CONSTRAINTS)

write_sdc -no_timestamp $::env(VIEW_OUT)
puts "wrote $::env(VIEW_OUT) for mode $::env(VIEW_MODE)"
