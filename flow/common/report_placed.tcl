# ============================================================================
# report_placed.tcl
# Slow-corner setup, hold and utilization of a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set placed_odb 3_place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
load_design $placed_odb 3_place.sdc
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Summary
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 3
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 3 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
set paths_file $::env(REPORTS_DIR)/placed_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_file
puts "worst paths: $paths_file"
