# ============================================================================
# eco2_antennas.tcl
# Antenna rule on the changed top, without repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 6_1_fill.odb 6_1_fill.sdc

# A metal-only change can place no diode, so a violation stops the stage
# instead of calling repair_antennas.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.rpt]
puts "eco2_antennas: $violations nets break the antenna rule"
if {$violations != 0} {
  puts "\[ERROR FLW-9404\] eco2_antennas: the change breaks the antenna rule on $violations nets"
  exit 1
}
