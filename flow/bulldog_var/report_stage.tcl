# ============================================================================
# report_stage.tcl
# Setup and hold per corner after the clock tree
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Summary
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_wns -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
set paths_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_file
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_file
puts "worst paths: $paths_file"
