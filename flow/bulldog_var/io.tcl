# ============================================================================
# io.tcl
# Pin sides and regions of the top
# ============================================================================

source $::env(BULLDOG_FLOW_DIR)/geometry.tcl
derive_floorplan $::env(TILE_LEF) $::env(SRAM_LEF)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Die coordinates of the pin regions, kept one SRAM halo clear of the
# macros beside them.
set clearance $::fp(sram_halo)
set west_gap_start  [expr {$core_x + $::fp(west_stack_x) + $::fp(sram_width) + $clearance}]
set west_gap_end    [expr {$core_x + $::fp(descriptor_x) - $clearance}]
set east_gap_start  [expr {$core_x + $::fp(descriptor_x) + $::fp(sram_width) + $clearance}]
set east_gap_end    [expr {$core_x + $::fp(east_stack_x) - $clearance}]
set spine_start     [expr {$core_x + $::fp(spine_x)}]
set spine_end       [expr {$spine_start + $::fp(spine_width)}]
set stack_start     $core_y
set stack_end       [expr {$core_y + $::fp(stack_top)}]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ============================================================================
# South edge: snapshot stream beside the descriptor SRAM
# ============================================================================

# The low snapshot word, the beat controls and the clock take the west gap,
# the high word, ready and the reset the east one.
set west_gap_pins [concat [bus_bits s_axis_tdata 0 31] s_axis_tvalid s_axis_tuser clk_core]
set east_gap_pins [concat [bus_bits s_axis_tdata 32 63] s_axis_tlast s_axis_tready rst_core_n]

set_io_pin_constraint -pin_names $west_gap_pins -region bottom:[format %.2f-%.2f $west_gap_start $west_gap_end]
set_io_pin_constraint -pin_names $east_gap_pins -region bottom:[format %.2f-%.2f $east_gap_start $east_gap_end]

# ============================================================================
# North edge: result stream at the end of the spine
# ============================================================================

set result_pins [concat [bus_bits m_axis_tdata 0 63] m_axis_tvalid m_axis_tlast m_axis_tready clk_fab rst_fab_n]
set_io_pin_constraint -pin_names $result_pins -region top:[format %.2f-%.2f $spine_start $spine_end]

# ============================================================================
# West edge: scan and test beside the west SRAM stack
# ============================================================================

# The tiles cover the rest of the west edge, and no signal can pass one.
set scan_width [llength [get_ports {scan_in[*]}]]
set test_pins  [concat scan_en test_mode [bus_bits scan_in 0 [expr {$scan_width - 1}]] \
  [bus_bits scan_out 0 [expr {$scan_width - 1}]]]
set_io_pin_constraint -pin_names $test_pins -region left:[format %.2f-%.2f $stack_start $stack_end]
