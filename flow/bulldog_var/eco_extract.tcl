# ============================================================================
# eco_extract.tcl
# Corner parasitics and timing state of a routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc

# The routed database's SDC holds the port budgets as the built tree set
# them. Sourcing the project's SDC over it crashed the arrival search in the
# input delays that count from a reference pin.
set_propagated_clock [all_clocks]

# Corner parasitics
# The slow and fast corners take the extraction with its capacitance scaled
# by 1.12 and 0.88, the spread of the kit's extraction corners about nominal.
# The extractor rewrites the wires in a form that the detailed router
# refuses (DRT-1010), so it runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$::env(ECO_DB)_nominal.spef
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $nominal]
  set target [open $::env(RESULTS_DIR)/$::env(ECO_DB)_$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
    }
    puts $target $line
  }
  close $source
  close $target
}

# The kit's corners slow_kit and fast_kit share the wires of slow and fast.
foreach corner $::env(CORNERS) {
  regsub {_kit$} $corner {} wires
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_DB)_$wires.spef
}

# Timing state
puts "eco state of $::env(ECO_DB)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/$::env(ECO_DB)_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/$::env(ECO_DB)_paths.rpt
foreach corner $::env(CORNERS) {
  if {[string match *_kit $corner]} {
    set check [expr {[string match slow* $corner] ? "max" : "min"}]
    report_checks -path_delay $check -scenes $corner -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/$::env(ECO_DB)_paths.rpt
  }
}
