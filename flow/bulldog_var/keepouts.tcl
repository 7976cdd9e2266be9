# ============================================================================
# keepouts.tcl
# Placement keep-outs around the tiles and SRAMs
# ============================================================================

source $::env(BULLDOG_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Hard placement blockages around each macro, clipped to the core. Halos of
# neighbouring macros meet across the tile channels, the SRAM backs and the
# gap between a stack and its tile, so no row is left in those. A narrow
# strip between a macro and the core edge is blocked whole, since the cells
# it could hold would stand apart from their logic.
proc keepout_edge {edge limit halo direction} {
  set reach [expr {$edge + $direction * $halo}]
  if {abs($limit - $edge) < [ord::microns_to_dbu $::fp(edge_strip_max)]} {
    return $limit
  }
  return [expr {$direction < 0 ? max($reach, $limit) : min($reach, $limit)}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [expr {int([ord::microns_to_dbu [expr {[[$inst getMaster] getName] eq "resolver_tile" ? $::fp(tile_halo) : $::fp(sram_halo)}]])}]
  set box  [$inst getBBox]
  odb::dbBlockage_create $block \
    [keepout_edge [$box xMin] [$core xMin] $halo -1] \
    [keepout_edge [$box yMin] [$core yMin] $halo -1] \
    [keepout_edge [$box xMax] [$core xMax] $halo  1] \
    [keepout_edge [$box yMax] [$core yMax] $halo  1]
}
