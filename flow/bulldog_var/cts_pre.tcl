# ============================================================================
# cts_pre.tcl
# SRAM clock pins held back from the tree builder
# ============================================================================

# The tree builder puts the SRAMs on one macro tree with the tiles and the
# clock gates, and pads every SRAM branch with delay buffers up to the
# tiles' insertion delay. The SRAM clock pins leave clk_core here, and
# cts_post.tcl hangs each one on an ungated branch of the register tree.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

set ::held_sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "resolver_tile"} {
    lappend ::held_sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

utl::info FLW 9201 "cts_pre: [llength $::held_sram_pins] SRAM clock pins held off clk_core"

source $::env(SPARE_CLOCK_HOLD_TCL)
