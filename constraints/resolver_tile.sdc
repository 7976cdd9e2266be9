# ============================================================================
# resolver_tile.sdc
# Tile constraints for the flow and the modes func and shift
# ============================================================================

# ============================================================================
# Mode
# ============================================================================

# The flow runs without a mode and leaves scan_en free, so that
# the shift paths through the scan muxes get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}

if {$mode ni {flow func shift}} {
  error "resolver_tile.sdc: unknown mode $mode"
}

# ============================================================================
# Clock clk_core
# ============================================================================

if {$mode eq "shift"} {
  set period        40.0
  set setup_margin  1.2
} else {
  set period        7.519
  set setup_margin  0.226
}
set hold_margin     0.05

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk_core]

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds the scan enable low, as the top's port does.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds it high: the scan muxes select the chain and every clock
# gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Spine inputs
set control_inputs [get_ports {ctl_cmd[*] ctl_phase[*] ctl_valid[*]}]
set_input_delay {*}$outside -max 4.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# Lane sums
set_output_delay {*}$outside -max 5.0 [get_ports {lane_sum[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {lane_sum[*]}]

# Reset
set_input_delay {*}$outside -max 3.0 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# Scan and test
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
