# ============================================================================
# snapshot_place.tcl
# s_axis port registers placed above their pins
# ============================================================================

# The pin registers of the snapshot stream are placed in the routing gaps
# beside the descriptor SRAM, in the order of their pins and from the die
# edge up, and held there through global placement. Left to the placer,
# they sat by the ingest, up to 753 um from their pins (run b0), and the
# input buffer's wire to them took most of the 2.39 ns that the input
# budget leaves inside the block.
#
# This runs after the scan swap, which replaces every flop, and before the
# scan chains are stitched by location, so the chains see the registers
# where they stay.
source $::env(BULLDOG_FLOW_DIR)/geometry.tcl
source $::env(BULLDOG_FLOW_DIR)/snapshot_ports.tcl
derive_floorplan $::env(TILE_LEF) $::env(SRAM_LEF)

set block [ord::get_db_block]
set gaps  [snapshot_gaps]

# ============================================================================
# Registers
# ============================================================================

# Registers of each gap, in the order of their pins
set members [dict create west {} east {}]
foreach {port registers} [snapshot_registers] {
  lassign [snapshot_pin_center [$block findBTerm $port]] pin_x pin_y
  set gap ""
  foreach {name start end} $gaps {
    if {$pin_x >= $start && $pin_x <= $end} {
      set gap $name
    }
  }
  if {$gap eq "" || [llength $registers] != 1} {
    utl::error FLW 9153 "snapshot_place: $port has [llength $registers] registers, pin at x =\
 [ord::dbu_to_microns $pin_x] um outside both gaps"
  }
  dict lappend members $gap [list $pin_x [lindex $registers 0] $port]
}

# Each register takes a row of its own, from the die edge up and in the
# order of the pins, with the rest of the row kept for its input buffer,
# hold delay cells and antenna diode. Two registers to a row (release 1.2)
# left those cells no room, and legalization put them up to 90 um north,
# so that each input's nets ran up the gap and back. The rest of each
# row is blocked until global placement ends, which keeps the ingest's
# logic out of the gap, and snapshot_release.tcl frees it. A gap has
# 32 rows beside D for its 34 registers, so the last ones take the rows
# just above the gap.
foreach {name start end} $gaps {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $start && [$box xMax] >= $end} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set count [llength [dict get $members $name]]
  if {$count > [llength $rows]} {
    utl::error FLW 9154 "snapshot_place: the $name gap has [llength $rows] rows for $count registers"
  }

  set row_index 0
  foreach entry [lsort -integer -index 0 [dict get $members $name]] {
    lassign $entry pin_x inst port
    set row    [lindex $rows $row_index 1]
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x      [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set box [$row getBBox]
    odb::dbBlockage_create $block [expr {$x + [[$inst getMaster] getWidth]}] [$box yMin] $end [$box yMax]
    incr row_index
  }
  set last [[[lindex $rows [expr {$row_index - 1}] 1] getBBox] yMax]
  utl::info FLW 9155 "snapshot_place: $count registers in the $name gap, one a row, up to\
 y = [ord::dbu_to_microns $last] um"
}
