# ============================================================================
# snapshot_timing.tcl
# s_axis port registers, distances and slacks per corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(BULLDOG_FLOW_DIR)/snapshot_ports.tcl

# The stage's own SDC holds the port budgets as its session set them.
# SNAPSHOT_SDC=fresh sources the project's SDC instead, which counts the
# budgets from a reference register chosen anew, as sign-off does.
set block [ord::get_db_block]
set tree_built [expr {![string match {[123]_*} $::env(STAGE_ODB)]}]
if {$::env(SNAPSHOT_SDC) eq "fresh"} {
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  source $::env(BLOCK_SDC_FILE)
} else {
  read_sdc $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)].sdc

  # mean_clock_arrival
  source /opt/signoff/sdc.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# From global route on, the wires come from a global route of the stage's
# database. Its route guides read back gave SRAM input hold 0.2 ns below
# what the stage reported, so the routes are made again.
set parasitics placement
set spef_stem $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)]
if {[file exists ${spef_stem}_slow.spef]} {
  # Extracted wires of a routed database, as eco_extract.tcl wrote them;
  # the kit's corners share the wires of slow and fast.
  foreach corner $::env(CORNERS) {
    regsub {_kit$} $corner {} wires
    read_spef -corner $corner ${spef_stem}_$wires.spef
  }
  set parasitics extracted
} elseif {[string match 5_* $::env(STAGE_ODB)]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
}

set setup_corners [lsearch -all -inline $::env(CORNERS) slow*]
set hold_corners  [lsearch -all -inline $::env(CORNERS) fast*]

# The port that a register's clock comes from through buffers alone, or
# the cell that ends that walk (a clock gate)
proc clock_source {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![snapshot_is_repeater $driver]} {
      return [expr {$driver eq "" ? "open" : [[$driver getMaster] getName]}]
    }
    set net [[lindex [snapshot_signal_iterms $driver in] 0] getNet]
  }
  return deep
}

proc port_slack {port direction kind corner} {
  set side [expr {$direction eq "INPUT" ? "-from" : "-to"}]
  set path [find_timing_paths $side [get_ports $port] -path_delay $kind -scenes $corner]
  if {[llength $path] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $path 0] slack]]
}

# ============================================================================
# Table
# ============================================================================

set report $::env(REPORTS_DIR)/$::env(STAGE_NAME)_$::env(SNAPSHOT_SDC)_snapshot_ports.rpt
set handle [open $report w]
puts $handle "stage $::env(STAGE_NAME), database $::env(STAGE_ODB), SDC $::env(SNAPSHOT_SDC),\
 clock tree [expr {$tree_built ? {propagated} : {ideal}}], $parasitics parasitics"
# Clock arrival of each register against the mean of the top's registers
# (late, slow corner), which sign-off holds port registers to
if {$tree_built} {
  set mean_arrival [mean_clock_arrival clk_core slow]
  puts $handle [format "mean clk_core arrival at slow %.3f ns" $mean_arrival]
}
set header [format "%-18s %-40s %-16s %8s %8s %8s %-10s %8s" port register master x_um y_um pin_um clock clock_ns]
foreach corner $setup_corners {
  append header [format " %10s" setup_$corner]
}
foreach corner $hold_corners {
  append header [format " %10s" hold_$corner]
}
puts $handle $header

set distances {}
set offsets {}
set gated {}
set worst [dict create]
foreach {port registers} [snapshot_registers] {
  set bterm [$block findBTerm $port]
  lassign [snapshot_pin_center $bterm] pin_x pin_y
  set register [lindex $registers 0]
  lassign [snapshot_inst_center $register] x y
  set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  lappend distances $distance
  set clock_pin [get_pins -of_objects [get_cells [$register getName]] -filter "is_clock"]
  set arrival [expr {$tree_built ? [format %.3f [get_property $clock_pin arrival_max_rise]] : "ideal"}]
  if {$tree_built} {
    lappend offsets [expr {$arrival - $mean_arrival}]
  }
  set source [clock_source $register]
  if {$source ne "clk_core"} {
    lappend gated "$port ($source)"
  }
  set line [format "%-18s %-40s %-16s %8.2f %8.2f %8.2f %-10s %8s" $port [$register getName] \
    [[$register getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance $source $arrival]
  foreach {kind corners} [list max $setup_corners min $hold_corners] {
    foreach corner $corners {
      set slack [port_slack $port [$bterm getIoType] $kind $corner]
      append line [format " %10s" $slack]
      if {$slack ne "none" && (![dict exists $worst $kind,$corner] || $slack < [lindex [dict get $worst $kind,$corner] 0])} {
        dict set worst $kind,$corner [list $slack $port]
      }
    }
  }
  puts $handle $line
}

# ============================================================================
# Summary
# ============================================================================

set distances [lsort -real $distances]
set summary [format "registers to pins: %d ports, median %.1f um, largest %.1f um" [llength $distances] \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts $handle ""
puts $handle $summary
puts $summary
set line "registers clocked other than from clk_core through buffers: [expr {[llength $gated] ? [join $gated {, }] : {none}}]"
puts $handle $line
puts $line
if {$tree_built} {
  set offsets [lsort -real $offsets]
  set line [format "register clocks against the mean at slow: %+.3f to %+.3f ns" [lindex $offsets 0] [lindex $offsets end]]
  puts $handle $line
  puts $line
}
dict for {key value} $worst {
  lassign [split $key ,] kind corner
  set line [format "s_axis worst %-5s %-9s %8s ns (%s)" [expr {$kind eq "max" ? "setup" : "hold"}] \
    $corner {*}$value]
  puts $handle $line
  puts $line
}
foreach corner [concat $setup_corners $hold_corners] {
  set kind [expr {[string match slow* $corner] ? "max" : "min"}]
  set path ""
  foreach candidate [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    utl::error FLW 9152 "no $kind path at $corner"
  }
  set line [format "design worst %-5s %-9s %8.3f ns (%s)" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $handle $line
  puts $line
}
close $handle

# Worst s_axis paths in full
set paths $::env(REPORTS_DIR)/$::env(STAGE_NAME)_$::env(SNAPSHOT_SDC)_snapshot_paths.rpt
file delete $paths
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
foreach corner $setup_corners {
  report_checks -from $inputs -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3 >> $paths
  report_checks -to [get_ports s_axis_tready] -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3 >> $paths
}
foreach corner $hold_corners {
  report_checks -from $inputs -path_delay min -scenes $corner -fields {slew cap fanout} -digits 3 >> $paths
}
puts "snapshot ports: $report, paths: $paths"
