# ============================================================================
# global_route.tcl
# Global route of the top, with repair at route parasitics
# ============================================================================

# The first pass and the incremental pass after repair_design may leave
# overflow for the next pass to clear. The last incremental pass runs
# without -allow_congestion, so any overflow left stops the step with an
# error and detailed routing never starts with one.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
# Critical nets go first in the congestion passes, so that the reduction's
# stage nets are not the ones sent round the tiles.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
  -critical_nets_percentage 10

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair with route parasitics
# The routes are longer than placement's estimate where nets run along the
# SRAM pin channels, so slew, capacitance and setup are repaired here, and
# the moved cells are routed again. Wires that pass over a tile's unblocked
# margin get their buffers there, up to a tile's width from the nearest
# row, so legalization may move cells that far.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set flow_cells [dict create]
foreach inst [$block getInsts] {
  dict set flow_cells [$inst getName] 1
}

# Legalization moves
# Each cell that repair adds is placed where repair put it, which can lie
# over a tile. Its place before and after legalization is kept, so that
# grt_displacement.rpt lists how far each one moved.
set ::repair_moves {}
proc legalize_repair {label} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $::flow_cells [$inst getName]]} {
      dict set placed [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {1100 220}
  dict for {name location} $placed {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    lappend ::repair_moves [list $name $label [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $distance]
    dict set ::flow_cells $name 1
  }
}

repair_design_helper
global_route -start_incremental
legalize_repair repair_design
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
legalize_repair repair_timing
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(REPORTS_DIR)/grt_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/grt_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/grt_paths.rpt

# Repair cells moved by legalization, with the worst setup slack through
# each at route parasitics
set moved 0
set farthest 0.0
set handle [open $::env(REPORTS_DIR)/grt_displacement.rpt w]
puts $handle [format "%-28s %-14s %-22s %9s %9s %9s %9s %9s %9s" \
  cell step master x_before y_before x_after y_after moved_um slack_ns]
foreach move [lsort -real -decreasing -index 7 $::repair_moves] {
  lassign $move name label master x0 y0 x1 y1 distance
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set slack none
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $output]} {
    set value [get_property [lindex $output 0] slack_max]
    if {$value ne "" && abs($value) < 1e6} {
      set slack [format %.3f $value]
    }
  }
  if {$distance > 50.0} {
    incr moved
  }
  set farthest [expr {max($farthest, $distance)}]
  puts $handle [format "%-28s %-14s %-22s %9.2f %9.2f %9.2f %9.2f %9.2f %9s" \
    $name $label $master $x0 $y0 $x1 $y1 $distance $slack]
}
close $handle
utl::info FLW 9212 "repair cells: [llength $::repair_moves] placed by legalization,\
 $moved moved more than 50 um, farthest [format %.1f $farthest] um"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
