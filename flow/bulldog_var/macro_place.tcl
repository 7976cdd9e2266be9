# ============================================================================
# macro_place.tcl
# Tiles and buffer SRAMs placed from the derived floorplan
# ============================================================================

source $::env(BULLDOG_FLOW_DIR)/geometry.tcl
derive_floorplan $::env(TILE_LEF) $::env(SRAM_LEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set ::fp(core_x) [ord::dbu_to_microns [$core xMin]]
set ::fp(core_y) [ord::dbu_to_microns [$core yMin]]

# Places a macro with its lower-left corner at x, y from the core origin, and
# fixes it. The database outline must be the one the floorplan was derived
# from.
proc place_from_core {inst x y orientation lef} {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  lassign [lef_macro_size $lef [$master getName]] lef_width lef_height
  if {abs($width - $lef_width) > 0.001 || abs($height - $lef_height) > 0.001} {
    error "macro_place.tcl: [$master getName] is $width x $height in the database, $lef_width x $lef_height in $lef"
  }
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$::fp(core_x) + $x}] [expr {$::fp(core_y) + $y}]]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Tiles
# ============================================================================

# Mirrored about the spine, so that all four port edges face it and the lane
# sums meet at its middle.
set tile_x(west)  $::fp(west_x)
set tile_x(east)  $::fp(east_x)
set tile_y(south) $::fp(south_tile_y)
set tile_y(north) $::fp(north_tile_y)

foreach {name column row orientation} {
  u_tile0  west  south  R0
  u_tile1  west  north  MX
  u_tile2  east  south  MY
  u_tile3  east  north  R180
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro_place.tcl: no instance $name"
  }
  place_from_core $inst $tile_x($column) $tile_y($row) $orientation $::env(TILE_LEF)
}

# ============================================================================
# SRAMs
# ============================================================================

# An SRAM's pins are on its bottom edge in R0 and on its top edge in MX, so
# the stacks alternate MX and R0 from the bottom and each pair faces one pin
# channel. D stands in MX with its pins towards the ingest.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 9} {
  error "macro_place.tcl: expected 9 SRAMs, found [llength $srams]"
}

foreach inst $srams {
  if {[regexp {u_sram_s([0-7])\M} [$inst getName] -> subframe]} {
    set slot        [expr {$subframe % 4}]
    set x           [expr {$subframe < 4 ? $::fp(west_stack_x) : $::fp(east_stack_x)}]
    set y           $::fp(stack_y,$slot)
    set orientation [expr {$slot % 2 == 0 ? "MX" : "R0"}]
  } elseif {[regexp {u_sram_d\M} [$inst getName]]} {
    set x           $::fp(descriptor_x)
    set y           0.0
    set orientation MX
  } else {
    error "macro_place.tcl: [$inst getName] is no buffer SRAM"
  }
  place_from_core $inst $x $y $orientation $::env(SRAM_LEF)
}

puts "macro_place.tcl: placed [llength $srams] SRAMs and 4 tiles in a [format %.2f $::fp(core_width)] x [format %.2f $::fp(core_height)] um core"
