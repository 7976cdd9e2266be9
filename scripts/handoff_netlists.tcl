# ============================================================================
# handoff_netlists.tcl
# Layout and simulation netlists of one routed level
# ============================================================================

# Reads NETLIST_ODB and writes NETLIST_LAYOUT (every cell, with supply
# pins, for LVS) and NETLIST_SIMULATION (logic cells and macros only).

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# ============================================================================
# Physical-only masters
# ============================================================================

# Fill, decap, tap and end cap masters have no signal pin. Antenna diodes
# have one, so they are told by their LEF class.
set used [dict create]
foreach instance [$block getInsts] {
  dict incr used [[$instance getMaster] getName]
}

set physical {}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set type [$master getType]
  if {!$signals || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    lappend physical $name
    puts [format "physical %-24s %-18s %7d" $name $type $count]
  }
}
if {![llength $physical]} {
  puts "no physical-only cells in [$block getName]"
}

# ============================================================================
# Netlists
# ============================================================================

write_verilog -include_pwr_gnd $::env(NETLIST_LAYOUT)
write_verilog -remove_cells $physical $::env(NETLIST_SIMULATION)
puts "wrote $::env(NETLIST_LAYOUT) and $::env(NETLIST_SIMULATION)"
