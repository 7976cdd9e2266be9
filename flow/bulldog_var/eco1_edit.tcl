# ============================================================================
# eco1_edit.tcl
# Tie-flag cones copied into the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 6_0_eco1_input.odb 6_0_eco1_input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
remove_fillers

# The incremental global route follows every edit from here on.
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9301 "eco1: instance $name not found"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 9302 "eco1: pin $pin of [$inst getName] not found"
  }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 9303 "eco1: net $name not found"
  }
  return $net
}

# ============================================================================
# Netlist edit from the plan
# ============================================================================

# eco_cones.py wrote the plan: new nets, new cells at the mean place of
# what they connect to, their connections, the changed registers' data pins
# and the scan insertions.
set added_cells {}
set freed_nets [dict create]
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 9304 "eco1: cell $master_name not found"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added_cells $name
    }
    connect {
      lassign $fields - name pin net_name
      [eco_iterm [eco_inst $name] $pin] connect [eco_net $net_name]
    }
    reconnect {
      lassign $fields - name pin net_name
      set iterm [eco_iterm [eco_inst $name] $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set freed_nets [$old getName] 1
      }
      $iterm disconnect
      $iterm connect [eco_net $net_name]
    }
    scan {
      # The added flop goes between the link's last buffer, if any, and
      # the flop that followed, so the link's hold repair stays in front.
      lassign $fields - name previous following
      set following_iterm [eco_iterm [eco_inst $following] SCD]
      set link_net [$following_iterm getNet]
      [eco_iterm [eco_inst $name] SCD] connect $link_net
      $following_iterm disconnect
      $following_iterm connect [[eco_iterm [eco_inst $name] Q] getNet]
      dict set freed_nets [$link_net getName] 1
    }
    default {
      utl::error FLW 9306 "eco1: unreadable plan line: $line"
    }
  }
}
close $plan
utl::info FLW 9307 "eco1: [llength $added_cells] cells added from the plan"

# ============================================================================
# Dead gates
# ============================================================================

# A net that lost its last load takes its driver with it, back through the
# old cone, and never past a register or a macro.
set removed_cells {}
set queue [dict keys $freed_nets]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || ![string match sg13g2_* [$master getName]]} {
    continue
  }
  set other_loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr other_loads
    }
  }
  if {$other_loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend queue [$input getName]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
}
utl::info FLW 9308 "eco1: [llength $removed_cells] dead cells removed: $removed_cells"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Every cell of the routed top is held where it is. The routing gaps beside
# the descriptor SRAM are closed to new cells by blockages that last only
# through legalization, because the snapshot inputs' margin depends on the
# few tracks that are left there.
source $::env(BULLDOG_FLOW_DIR)/geometry.tcl
source $::env(BULLDOG_FLOW_DIR)/snapshot_ports.tcl
derive_floorplan $::env(TILE_LEF) $::env(SRAM_LEF)

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells [$inst getName]] < 0} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set core [$block getCoreArea]
set gap_blockages {}
foreach {name start end} [snapshot_gaps] {
  lappend gap_blockages [odb::dbBlockage_create $block $start [$core yMin] $end [snapshot_gap_top]]
}
detailed_placement -max_displacement {300 100}
foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach entry $held {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    utl::warn FLW 9309 "eco1: release cell $name moved"
  }
}
foreach {name start end} [snapshot_gaps] {
  foreach cell $added_cells {
    set box [[$block findInst $cell] getBBox]
    if {[$box xMax] > $start && [$box xMin] < $end && [$box yMin] < [snapshot_gap_top]} {
      utl::error FLW 9310 "eco1: $cell was placed in the $name gap"
    }
  }
}
if {$moved > 0} {
  utl::error FLW 9311 "eco1: $moved cells of the routed top moved"
}
check_placement

# ============================================================================
# Route of the changed nets
# ============================================================================

set touched_nets [dict create]
foreach name $added_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach name [dict keys $freed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched_nets $name $net
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
utl::info FLW 9312 "eco1: [dict size $touched_nets] nets routed again"

# Antennas are repaired after the timing repair, since a diode added here
# leaves its net's global route behind and the repair's estimate then
# fails on that net (RSZ-0074).
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco1_edit.tcl: nets left unrouted"
}

set handle [open $::env(REPORTS_DIR)/eco1_edit.rpt w]
puts $handle "added [llength $added_cells]"
foreach name $added_cells {
  set inst [$block findInst $name]
  puts $handle "  $name [[$inst getMaster] getName] [$inst getLocation]"
}
puts $handle "removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $handle "  $name"
}
puts $handle "rerouted [dict size $touched_nets]"
close $handle

orfs_write_db $::env(RESULTS_DIR)/6_0_eco1_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco1_edit.sdc
