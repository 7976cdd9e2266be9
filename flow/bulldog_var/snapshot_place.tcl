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

# ============================================================================
# Rows
# ============================================================================

# Each row of a gap takes as many registers as fit west to east, less a
# spare strip for their input buffers, and the next register starts the
# next row up.
set spare [ord::microns_to_dbu 4.0]
set top   [snapshot_gap_top]
foreach {name start end} $gaps {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top && [$box xMin] <= $start && [$box xMax] >= $end} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set row_index 0
  set x ""
  foreach entry [lsort -integer -index 0 [dict get $members $name]] {
    lassign $entry pin_x inst port
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $rows]} {
        utl::error FLW 9154 "snapshot_place: the $name gap has no row left for [$inst getName]"
      }
      set row    [lindex $rows $row_index 1]
      set site   [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      if {$x eq ""} {
        set x [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
      }
      if {$x + $width + $spare <= $end} {
        break
      }
      incr row_index
      set x ""
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr x $width
  }

  # Rows above the registers
  # Global placement filled three quarters of each gap with the ingest's
  # logic, and the clock tree and hold repair then found little room beside
  # the registers. At global route one input buffer drove 196 fF of wire to
  # its register (run p3). The rows above the registers are blocked until
  # global placement ends, and snapshot_release.tcl frees them.
  set free_rows [expr {[llength $rows] - $row_index - 1}]
  if {$free_rows > 0} {
    set bottom [[[lindex $rows [expr {$row_index + 1}] 1] getBBox] yMin]
    odb::dbBlockage_create $block $start $bottom $end $top
  }
  utl::info FLW 9155 "snapshot_place: [llength [dict get $members $name]] registers in the $name gap,\
 [expr {$row_index + 1}] rows, $free_rows rows held free"
}
