# ============================================================================
# spare_clocks.tcl
# Spare clock gates joined to leaves of the built tree
# ============================================================================

# Each spare group's clock gate was held off the root while the tree was
# built (spare_clock_hold.tcl). It now joins the nearest net of its
# domain's ungated tree, below the root, that drives fewer than eight
# loads (the kit's fanout limit) and clocks registers. Sourced after the
# tree is built and before timing repair.

set spare_block [ord::get_db_block]

proc ::spare_tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[llength $outputs] == 1} {
        lappend pending [lindex $outputs 0]
      }
    }
  }
  return $nets
}

set spare_joined 0
set spare_leaves [dict create]
foreach gate [$spare_block getInsts] {
  if {![string match spare_* [$gate getName]] || [$gate findITerm GCLK] eq "NULL"} {
    continue
  }
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    continue
  }
  set property [odb::dbStringProperty_find $gate spare_clock_root]
  if {$property eq "NULL"} {
    utl::error FLW 9311 "spare_clocks: [$gate getName] names no clock root"
  }
  set root_name [$property getValue]
  if {![dict exists $spare_leaves $root_name]} {
    dict set spare_leaves $root_name [spare_tree_nets [$spare_block findNet $root_name]]
  }

  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach net [dict get $spare_leaves $root_name] {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads >= 8} {
      continue
    }

    # Only leaves that clock registers, so that the gate's arrival comes
    # near the registers'. The top's delay chains ahead of its clock gates
    # drive one load each and drew gates up to 974 um away in the first
    # top run that took any net with a free slot.
    # A net that clocks a hardened block runs early by the block's own
    # insertion delay, so it is no leaf for a spare.
    set registers 0
    set blocks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        incr blocks
      } elseif {[$inst findITerm GCLK] eq "NULL" && [[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0 || $blocks > 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 9312 "spare_clocks: no leaf of $root_name has room for [$gate getName]"
  }
  $clock connect [lindex $best 1]
  incr spare_joined
  utl::info FLW 9313 [format "spare_clocks: %s on %s, %.1f um from its driver" [$gate getName] \
    [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
}
utl::info FLW 9314 "spare_clocks: $spare_joined spare clock gates joined to the tree"
