# ============================================================================
# snapshot_ports.tcl
# s_axis ports and the registers behind them
# ============================================================================

# ============================================================================
# Gaps beside the descriptor SRAM
# ============================================================================

# {name start end} in DBU of the die, as the keep-outs leave them, and the
# top of their rows below the keep-out over D. derive_floorplan of
# geometry.tcl must have run.
proc snapshot_gaps {} {
  set core      [[ord::get_db_block] getCoreArea]
  set core_x    [ord::dbu_to_microns [$core xMin]]
  set clearance $::fp(sram_halo)
  return [lmap value [list \
    west [expr {$core_x + $::fp(west_stack_x) + $::fp(sram_width) + $clearance}] \
         [expr {$core_x + $::fp(descriptor_x) - $clearance}] \
    east [expr {$core_x + $::fp(descriptor_x) + $::fp(sram_width) + $clearance}] \
         [expr {$core_x + $::fp(east_stack_x) - $clearance}]] {
    expr {[string is double $value] ? [ord::microns_to_dbu $value] : $value}
  }]
}

proc snapshot_gap_top {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[$core yMin] + [ord::microns_to_dbu [expr {$::fp(sram_height) + $::fp(sram_halo)}]]}]
}

# ============================================================================
# Registers behind the ports
# ============================================================================

# Single-input, single-output cells (buffers, inverters, delay cells) are
# looked through, so the search finds the same registers before and after
# port buffering and repair.
proc snapshot_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc snapshot_is_repeater {inst} {
  return [expr {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && [llength [snapshot_signal_iterms $inst in]] == 1
                && [llength [snapshot_signal_iterms $inst out]] == 1}]
}

# Registers whose data input an input port reaches
proc snapshot_loads {bterm} {
  set registers {}
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } elseif {[snapshot_is_repeater $inst]} {
        lappend pending [[lindex [snapshot_signal_iterms $inst out] 0] getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

# The register that drives an output port
proc snapshot_driver {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return [list $driver]
    }
    if {![snapshot_is_repeater $driver]} {
      return {}
    }
    set net [[lindex [snapshot_signal_iterms $driver in] 0] getNet]
  }
  return {}
}

# {port register ...} for every s_axis port: the capture registers of the
# inputs and the register of s_axis_tready
proc snapshot_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match s_axis_* [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [snapshot_loads $bterm]
    } else {
      set registers [snapshot_driver $bterm]
    }
    if {[llength $registers] == 0} {
      utl::error FLW 9151 "[$bterm getName] reaches no register"
    }
    lappend found [$bterm getName] $registers
  }
  return $found
}

proc snapshot_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snapshot_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
