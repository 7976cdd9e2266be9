# ============================================================================
# keepouts.tcl
# Placement keep-outs around the tiles and SRAMs
# ============================================================================

source $::env(BULLDOG_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Hard placement blockages around each macro, clipped to the core. Halos of
# neighbouring macros meet across the tile channels, the SRAM backs and the
# gap between a stack and its tile, so no row is left in those.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [ord::microns_to_dbu [expr {[[$inst getMaster] getName] eq "resolver_tile" ? $::fp(tile_halo) : $::fp(sram_halo)}]]
  set box  [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {int(max([$box xMin] - $halo, [lindex $core_box 0]))}] \
    [expr {int(max([$box yMin] - $halo, [lindex $core_box 1]))}] \
    [expr {int(min([$box xMax] + $halo, [lindex $core_box 2]))}] \
    [expr {int(min([$box yMax] + $halo, [lindex $core_box 3]))}]
}
