# ============================================================================
# post_floorplan.tcl
# Shared tie cells and scan flops of the top
# ============================================================================

# Tie cells
# The SRAM wrappers tie about 110 pins of each macro and the FIFO storage
# ties its flops' reset pins. The stock repair gives every load a tie cell of
# its own, about 1,300 in all, so each tie cell here drives up to the kit's
# fanout limit of 8 neighbouring loads instead: macro pins in their order
# along the macro, flop pins in the order of their instance names.
set block       [ord::get_db_block]
set tie_fanout  8
set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_count   0

proc load_key {iterm} {
  set inst [$iterm getInst]
  set box  [[$iterm getMTerm] getBBox]
  return [format "%s %012d %012d" [$inst getName] [$box xMin] [$box yMin]]
}

foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {[lsearch -exact $tie_masters [$master getName]] < 0} {
    continue
  }
  set output NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  # Scan outputs are tied until the chains are stitched after placement.
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads [list [load_key $iterm] $iterm]
    }
  }
  set loads [lsort -index 0 $loads]

  for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
    incr tie_count
    set name      "[$tie getName]_share$first"
    set new_tie    [odb::dbInst_create $block $master $name]
    set new_net    [odb::dbNet_create $block "${name}_net"]
    set new_output [$new_tie findITerm [[$output getMTerm] getName]]
    $new_output connect $new_net
    foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $new_net
    }
  }
}
utl::info FLW 9203 "post_floorplan: $tie_count tie cells added to share constant loads by $tie_fanout"

# Scan flops
source [file join [file dirname $::env(BULLDOG_FLOW_DIR)] common scan_swap.tcl]
