# ============================================================================
# io.tcl
# Stream pins in bit order, test pin region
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

# Bits of a bus port from the netlist, lowest first
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports "$name\[*\]"] {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
    lappend bits $bit
  }
  return [lmap bit [lsort -integer $bits] {string cat $name "\[$bit\]"}]
}

# ============================================================================
# Pin rows of the south and north edges
# ============================================================================

# Places the pins of a group west to east, centred between start and end
# (um). Stream pins stand on every second track of the pin placer's
# vertical layer, the pitch it kept before, and each is a minimum-width
# rectangle long enough for the layer's minimum area. place_pin fixes each
# pin (FIRM, FIXED in DEF), so the pin placer of the place stage keeps it.
# An empty name leaves a slot free.
proc place_row {names edge start end} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $::env(STREAM_PIN_LAYER)]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
  set pitch  [expr {2 * $track_step}]
  set width  [ord::dbu_to_microns [$layer getWidth]]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set length [ord::microns_to_dbu [expr {max($width, [$layer getArea] / $width)}]]
  set length [expr {int(ceil($length / double($grid))) * $grid}]

  set span   [expr {([llength $names] - 1) * $pitch}]
  set middle [expr {([ord::microns_to_dbu $start] + [ord::microns_to_dbu $end]) / 2}]
  set first  [expr {$track_origin + int(round(($middle - $span / 2.0 - $track_origin) / double($pitch))) * $pitch}]
  set last   [expr {$first + $span}]
  if {$first < [ord::microns_to_dbu $start] || $last > [ord::microns_to_dbu $end]} {
    utl::error FLW 9141 [format "io.tcl: %d slots at %.2f um need %.2f um, %.2f to %.2f um given" \
      [llength $names] [ord::dbu_to_microns $pitch] [ord::dbu_to_microns $span] $start $end]
  }

  set y [expr {$edge eq "bottom" ? [$die yMin] + $length / 2 : [$die yMax] - $length / 2}]
  set x $first
  foreach name $names {
    if {$name ne ""} {
      place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -pin_size [list $width [ord::dbu_to_microns $length]]
    }
    incr x $pitch
  }
  utl::info FLW 9142 [format "io.tcl: %d pins on %s from x = %.2f to %.2f um" \
    [llength [lsearch -all -not -exact $names ""]] $edge [ord::dbu_to_microns $first] [ord::dbu_to_microns $last]]
}

# ============================================================================
# South edge: snapshot stream beside the descriptor SRAM
# ============================================================================

# The low word takes the west gap and the high word the east one, each
# ascending west to east. clk_core and rst_core_n stand at the outer ends,
# one free slot away from the stream, and the beat controls follow the
# data.
set snapshot_bits [bus_bits s_axis_tdata]
set half          [expr {[llength $snapshot_bits] / 2}]
set west_gap_pins [concat clk_core {""} [lrange $snapshot_bits 0 [expr {$half - 1}]] s_axis_tvalid s_axis_tuser]
set east_gap_pins [concat [lrange $snapshot_bits $half end] s_axis_tlast s_axis_tready {""} rst_core_n]

place_row $west_gap_pins bottom $west_gap_start $west_gap_end
place_row $east_gap_pins bottom $east_gap_start $east_gap_end

# ============================================================================
# North edge: result stream at the end of the spine
# ============================================================================

set result_pins [concat clk_fab {""} [bus_bits m_axis_tdata] m_axis_tvalid m_axis_tlast m_axis_tready \
  {""} rst_fab_n]
place_row $result_pins top $spine_start $spine_end

# ============================================================================
# West edge: scan and test beside the west SRAM stack
# ============================================================================

# The tiles cover the rest of the west edge, and no signal can pass one.
# The pin placer orders these pins.
# The test pins keep the places that release 1.2 gave them on the west
# edge. Left to the pin placer inside their region, they came out in
# another order with each new placement, and one scan input then reached
# its tile chain with 0.15 ns of setup (release 1.3 development run).
source $::env(BULLDOG_FLOW_DIR)/test_pins.tcl
