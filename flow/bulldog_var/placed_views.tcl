# ============================================================================
# placed_views.tcl
# Placement picture and global-route congestion of the placed top
# ============================================================================

read_db $::env(PLACED_ODB)
source $::env(BULLDOG_FLOW_DIR)/geometry.tcl
derive_floorplan $::env(TILE_LEF) $::env(SRAM_LEF)

# ============================================================================
# Placement picture
# ============================================================================

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 700 $::env(PLACED_PICTURE)

# ============================================================================
# Congestion
# ============================================================================

# A scratch global route; nothing is written back to the database.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)

# Central column: from the south edge to the top of the spine, between the
# two SRAM stacks and, above them, between the tile columns.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set column [list \
  [expr {$core_x + $::fp(sram_width) - 20}] \
  $core_y \
  [expr {$core_x + $::fp(east_stack_x) + 20}] \
  [expr {$core_y + $::fp(south_tile_y) + 300}]]

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 700 -area $column $::env(CONGESTION_PICTURE)
