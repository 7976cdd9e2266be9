# ============================================================================
# snapshot_release.tcl
# s_axis registers released, gap rows freed, input buffers sized
# ============================================================================

source $::env(BULLDOG_FLOW_DIR)/geometry.tcl
source $::env(BULLDOG_FLOW_DIR)/snapshot_ports.tcl
derive_floorplan $::env(TILE_LEF) $::env(SRAM_LEF)

set block [ord::get_db_block]

# snapshot_place.tcl held the registers through global placement. They
# stand on legal sites, so legalization leaves them there, and sizing and
# repair may treat them as any other cell from here on.
set released 0
foreach {port registers} [snapshot_registers] {
  foreach inst $registers {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}

# Gap rows above the registers, for the input buffers, the clock tree and
# the hold repair of the snapshot paths
set freed 0
foreach {name start end} [snapshot_gaps] {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $start && [$box xMax] == $end} {
      odb::dbBlockage_destroy $blockage
      incr freed
    }
  }
}
utl::info FLW 9156 "snapshot_release: $released registers released, $freed gap blockages removed"

# ============================================================================
# Input buffers
# ============================================================================

# The port buffering puts the smallest buffer on every port, and the
# design repair leaves it while slew and load are within the limits. A
# buf_1 with 123 fF of wire to its register took 1.095 ns of the input
# budget (release 1.0). Each s_axis input buffer is moved onto its
# register, for legalization to set beside it, and gets the smallest
# strength with at most 20 fF of placed load per unit, which keeps the
# stage near 0.2 ns at the slow corner. The s_axis_tready buffer keeps its
# place and size, since the register beside its pin leaves that output
# hold, not setup, to watch.
set load_per_unit 20e-15
set moved 0
set sized {}
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set register [lindex [snapshot_loads $bterm] 0]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![snapshot_is_repeater $inst] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength]} {
      continue
    }
    $inst setLocation {*}[$register getLocation]
    incr moved
  }
}
estimate_parasitics -placement

foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![snapshot_is_repeater $inst] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength]} {
      continue
    }
    set output [lindex [snapshot_signal_iterms $inst out] 0]
    set load [[get_nets [[$output getNet] getName]] capacitance slow max]
    foreach larger {1 2 4 8 16} {
      if {$larger >= $strength && ($load <= $larger * $load_per_unit || $larger == 16)} {
        break
      }
    }
    if {$larger != $strength} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_$larger
      lappend sized "[$bterm getName] buf_$strength to buf_$larger ([format %.1f [expr {$load * 1e15}]] fF)"
    }
  }
}
set detail [expr {[llength $sized] ? ": [join $sized {, }]" : ""}]
utl::info FLW 9157 "snapshot_release: $moved input buffers moved onto their registers, [llength $sized] sized up$detail"
