# ============================================================================
# eco1_repair.tcl
# Timing repair, route and fill after the tie-flag edit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 6_0_eco1_edit.odb 6_0_eco1_edit.sdc
set_propagated_clock [all_clocks]

# eco_extract.tcl wrote the corner parasitics in a session of its own. The
# kit's corners slow_kit and fast_kit share the wires of slow and fast.
foreach corner $::env(CORNERS) {
  regsub {_kit$} $corner {} wires
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco1_edit_$wires.spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Setup and hold
# ============================================================================

# The edit's nets are routed and extracted, so repair works on real wires
# and needs no margin beyond the stated uncertainty. Paths of the routed top
# that already meet are left as they are.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::env(SETUP_SLACK_MARGIN) 0.0
set ::env(HOLD_SLACK_MARGIN) 0.0

# Every cell of release 1.1 is held as it is, so the repair can only size
# the ECO's own cells and add buffers and delay cells. The edit's report
# names the ECO's cells.
set eco_cells [dict create]
set handle [open $::env(REPORTS_DIR)/eco1_edit.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^  (\S+) sg13g2_} $line -> name]} {
    dict set eco_cells $name 1
  }
}
close $handle
if {[dict size $eco_cells] == 0} {
  utl::error FLW 9322 "eco1 repair: no cell of the ECO in eco1_edit.rpt"
}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# Setup is repaired by sizing alone: rebuffering builds its trees from the
# stored global routes, some of which predate their nets' last change, and
# failed on them (RSZ-0074).
set ::env(SETUP_MOVE_SEQUENCE) sizeup
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_PIN_SWAP) 1
repair_timing_helper
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# New cells go into free rows; every other cell is held.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
detailed_placement -max_displacement {300 100}
foreach entry $held {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

set touched_nets [dict create]
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  lappend touched_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_repair.rpt
utl::info FLW 9321 "eco1 repair: [llength $touched_cells] cells and [dict size $touched_nets] nets touched:\
 $touched_cells"

# ============================================================================
# Detailed route, antennas and fill
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco1_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  error "eco1_repair.tcl: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
