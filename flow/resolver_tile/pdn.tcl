# ============================================================================
# pdn.tcl
# Tile grid: Metal4 and Metal5 straps, supply pins on Metal5
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap pitch from the core
# ============================================================================

# Each layer gets a whole number of strap pairs across the core, on its own
# track grid, so that the pairs sit evenly from edge to edge.
proc tile_strap_layout {length target width spacing track} {
  set count [expr {max(2, round($length / $target))}]
  set pitch [expr {floor($length / $count / $track) * $track}]
  set pair  [expr {2 * $width + $spacing}]
  set offset [expr {round(($pitch - $pair) / 2.0 / $track) * $track}]
  return [list $pitch $offset]
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_w  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_h  [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

set width   $::env(PDN_STRAP_WIDTH)
set spacing $::env(PDN_STRAP_SPACING)
set target  $::env(PDN_STRAP_PITCH)

lassign [tile_strap_layout $core_w $target $width $spacing 0.48] pitch_x offset_x
lassign [tile_strap_layout $core_h $target $width $spacing 0.42] pitch_y offset_y

# ============================================================================
# Grid
# ============================================================================

define_pdn_grid -name tile -voltage_domains CORE -pins $::env(PDN_SUPPLY_LAYER)

add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $width -spacing $spacing \
  -pitch $pitch_x -offset $offset_x
add_pdn_stripe -grid tile -layer Metal5 -width $width -spacing $spacing \
  -pitch $pitch_y -offset $offset_y

add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}

utl::info FLW 9121 [format "tile grid: Metal4 pitch %.2f offset %.2f, Metal5 pitch %.2f offset %.2f" \
  $pitch_x $offset_x $pitch_y $offset_y]
