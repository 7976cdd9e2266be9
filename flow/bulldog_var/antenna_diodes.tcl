# ============================================================================
# antenna_diodes.tcl
# Diodes at the tile pins, then global-route layers
# ============================================================================

# The tile's abstract carries no antenna values, so the router and
# check_antennas take every wire across its edge for safe. Each tile input
# gets an sg13g2_antennanp beside its pin, for the gate inside the tile,
# and each gate that a tile output drives gets one beside it, since the
# tile's driver may join the net only on a higher metal.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]

proc ::place_diode {block master net x y} {
  set name  "antenna_[incr ::diode_count]"
  set inst  [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::diode_count 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "resolver_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }

    # Tile input
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $block $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      continue
    }

    # Gates a tile output drives
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set location [[$load getInst] getLocation]
        place_diode $block $diode $net {*}$location
      }
    }
  }
}
utl::info FLW 9211 "antenna_diodes: $::diode_count diodes at the tile pins"

global_connect
detailed_placement
check_placement

# Global-route layers and their capacity adjustments
source $::env(BULLDOG_FLOW_DIR)/../common/fastroute.tcl
