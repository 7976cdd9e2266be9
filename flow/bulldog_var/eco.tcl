# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 6_0_eco_input.odb 6_0_eco_input.sdc

# The routed database's SDC holds the port budgets as the built tree set
# them. Sourcing the project's SDC over it crashed the arrival search in the
# input delays that count from a reference pin.
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# eco_extract.tcl wrote them for each corner in a session of its own. The
# kit's corners slow_kit and fast_kit share the wires of slow and fast.
foreach corner $::env(CORNERS) {
  regsub {_kit$} $corner {} wires
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_input_$wires.spef
}

# ============================================================================
# Repair
# ============================================================================

# Every cell that the repair adds, resizes, flips or moves has its nets'
# wires removed, so that the incremental global route and the detailed
# router connect them afresh. Fill comes out first and goes back at the end.
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Gates near the antenna limit
# OpenROAD's antenna figures and the kit's deck differ by a few points on
# a standard-cell gate. On an SRAM input OpenROAD leaves out the SRAM's own
# metal on the pin, which its LEF gives as ANTENNAMAXAREACAR (3.6 to 70 on
# the signal inputs): the descriptor SRAM's A_ADDR[7] read 138.9 here and
# 201.9 in the strict deck (limit 200), where 138.9 plus the LEF's 62.7 is
# 201.6. Each gate whose cumulative ratio without a diode exceeds 180 on
# some layer of the routed input gets a diode beside it; an SRAM input gets
# one above 150, or above 170 once its own ratio from the LEF is added. The
# new cells' nets are routed again with the rest of the ECO.
set macro_ratios [dict create]
foreach lef $::env(ADDITIONAL_LEFS) {
  set handle [open $lef]
  set macro ""
  set lef_pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> lef_pin]} {
      continue
    }
    if {[regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> ratio] && $lef_pin ne ""} {
      set key $macro/$lef_pin
      if {![dict exists $macro_ratios $key] || [dict get $macro_ratios $key] < $ratio} {
        dict set macro_ratios $key $ratio
      }
    }
  }
  close $handle
}
utl::info FLW 9209 "ECO read the own antenna ratio of [dict size $macro_ratios] macro pins from their LEFs"
set ratio_report $::env(REPORTS_DIR)/eco_antenna_ratios.rpt
check_antennas -verbose -report_file $ratio_report
set near_pins [dict create]
set handle [open $ratio_report]
set pin ""
set master ""
set cumulative ""
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    continue
  }
  if {[regexp {^Cumulative area ratio:\s+(\S+)} $line -> cumulative]} {
    continue
  }
  if {[regexp {^Required ratio:\s+(\S+)\s+\((.*)\)} $line -> required kind]} {
    set bound [expr {[string match RM_IHPSG13_* $master] ? 150.0 : 180.0}]
    set own 0.0
    if {[dict exists $macro_ratios $master/[file tail $pin]]} {
      set own [dict get $macro_ratios $master/[file tail $pin]]
    }
    if {$kind eq "Cumulative area" && $cumulative ne "" && $required == 200.0
        && ($cumulative > $bound || ($own > 0.0 && $cumulative + $own > 170.0))} {
      dict set near_pins $pin 1
    }
    set cumulative ""
  }
}
close $handle

# The ECO routes again every net whose cells it moves, so a route read here
# is not the one that the deck reads: the A_ADDR[7] net above stayed under
# these bounds on the routed input and reached 201.9 once run f1eco had
# routed it again. An SRAM input whose own ratio
# exceeds 30 (A_ADDR[0], [1] and [4] to [7], 30.5 to 70.2) therefore gets a
# diode whatever its route, unless a tie cell drives it, whose drain
# protects it already.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set key $master/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $macro_ratios $key]
        || [dict get $macro_ratios $key] <= 30.0} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict set near_pins [$inst getName]/[[$iterm getMTerm] getName] 1
    }
  }
}

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach pin [dict keys $near_pins] {
  set inst [$block findInst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  set box [$iterm getBBox]
  set cell [odb::dbInst_create $block $diode eco_antenna_diode_$diode_count]
  [$cell findITerm A] connect [$iterm getNet]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  incr diode_count
}
utl::info FLW 9205 "ECO placed $diode_count diodes beside gates near the antenna limit:\
 [dict keys $near_pins]"

# SRAM pins near their limits
# The SRAM's Liberty holds each input to 0.6 ns of slew and each output to
# 64 fF, and the routes along the pin channels outgrow what placement
# estimated. A pin within 15% of its limit at the slow corner gets a buffer
# beside it, named explicitly, since insert_buffer crashes when it has to
# make up the names. repair_design does not split these nets, and where it
# splits others it sizes for estimated wires, so it is not run here.
set sram_slew_limit 0.6
set sram_load_limit 64e-15

# An SRAM output read 65.45 fF at sign-off after the ECO had found it
# below 85% of the limit (release 1.3 development run), so outputs are
# buffered from 70% of it.
set sram_load_share 0.70
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isInputSignal]} {
      if {[get_property $pin slew_max] > 0.85 * $sram_slew_limit} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
          -buffer_name eco_sram_buffer_$pin_buffers -net_name eco_sram_net_$pin_buffers
        incr pin_buffers
      }
    } elseif {[$iterm isOutputSignal]} {
      set load [get_nets -of_objects $pin]
      if {[[lindex $load 0] capacitance slow max] > $sram_load_share * $sram_load_limit} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net $load -location $location \
          -buffer_name eco_sram_buffer_$pin_buffers -net_name eco_sram_net_$pin_buffers
        incr pin_buffers
      }
    }
  }
}
utl::info FLW 9202 "ECO buffered $pin_buffers SRAM pins"

# Buffers, inverters and flops near their load limit
# The kit allows 0.3 pF for each unit of drive strength of a buffer, an
# inverter or a scan flop. One whose routed load at the slow corner comes
# within 15% of that is sized up in place to the smallest strength with
# room. A scan flop's Q at 304 fF failed sign-off in a release 1.3
# development run.
set upsized 0
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^sg13g2_(buf|inv|sdfrbpq|sdfrbp)_(\d+)$} [get_property $cell ref_name] -> kind strength]} {
    continue
  }
  set load [lindex [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 0]
  if {$load eq "" || $load eq "NULL"} {
    continue
  }
  set capacitance [$load capacitance slow max]
  if {$capacitance <= 0.85 * 0.3e-12 * $strength} {
    continue
  }
  foreach larger {2 4 8 16} {
    if {[[ord::get_db] findMaster sg13g2_${kind}_$larger] eq "NULL"} {
      continue
    }
    if {$larger > $strength && $capacitance <= 0.85 * 0.3e-12 * $larger} {
      replace_cell $cell sg13g2_${kind}_$larger
      incr upsized
      break
    }
  }
}
utl::info FLW 9203 "ECO sized up $upsized buffers and inverters"

# Delay cells on setup-critical paths
# The flow's hold repair saw only the platform's corners. One delay cell
# (0.73 ns) ahead of a buffer that feeds a scan-data pin and a long adder
# path made that path miss setup with the kit's Liberty. Each delay cell on
# a path within 0.1 ns of its setup limit at a slow corner becomes a plain
# buffer, and the hold repair below, with every corner loaded and setup
# protected, puts delay back on the hold-critical branches only. Removing
# the cells instead stops the incremental router (GRT-0703).
set delay_cells [dict create]
foreach corner $::env(CORNERS) {
  if {![string match slow* $corner]} {
    continue
  }
  foreach end [find_timing_paths -path_delay max -scenes $corner -slack_max 0.1 \
                 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
        dict set delay_cells [get_full_name $cell] 1
      }
    }
  }
}
foreach name [dict keys $delay_cells] {
  replace_cell [get_cells $name] sg13g2_buf_1
}
utl::info FLW 9204 "ECO made [dict size $delay_cells] delay cells on setup-critical paths plain buffers:\
 [dict keys $delay_cells]"

# Setup is repaired to 100 ps, since the nets that the ECO changes are
# timed without wires until they are routed again, and a round with 30 ps
# lost 120 ps on the rerouted nets.
set ::env(SETUP_SLACK_MARGIN) 0.1

# The route stage's variables leave out the flow's hold margin, and a round
# without one left input-port hold paths at -5 ps once routed. At 50 ps the
# routed top held an SRAM data input at +69 ps, below release 1.1's +76 ps.
set ::env(HOLD_SLACK_MARGIN) 0.09

# Snapshot-input hold
# Routing the repaired nets took up to 50 ps more from the snapshot inputs'
# hold paths at the fast corners (a repair to 53 ps ended at 40 ps, and at
# 6 ps with the kit's Liberty), and a margin of 100 ps on every path added
# 280 hold cells and congested the SRAM channels. The snapshot inputs' own
# minimum input delay is therefore lowered by 80 ps for the repair alone,
# from the stage's SDC lines, which are restored after it.
set snapshot_min_lines {}
set sdc_file [open $::env(RESULTS_DIR)/6_0_eco_input.sdc]
while {[gets $sdc_file line] >= 0} {
  if {[regexp {^set_input_delay 0\.0000 .* -min .*\{s_axis_} $line]} {
    lappend snapshot_min_lines $line
  }
}
close $sdc_file
if {[llength $snapshot_min_lines] == 0} {
  utl::error FLW 9207 "no minimum input delay of a snapshot input in 6_0_eco_input.sdc"
}
foreach line $snapshot_min_lines {
  eval [regsub {^set_input_delay 0\.0000 } $line {set_input_delay -0.0800 }]
}
repair_timing_helper
unset_input_delay -min -clock [get_clocks clk_core] [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser*}]
foreach line $snapshot_min_lines {
  eval $line
}
utl::info FLW 9208 "ECO held [llength $snapshot_min_lines] snapshot inputs 80 ps further from hold during repair"

# Input ports
# The chip's wiring to an input pin adds to the antenna of the gate behind
# it, which no check of the block sees, and a port net read 200.7 in the
# kit's deck once the hold repair above put a delay cell on it. Each input
# port gets a diode beside its pin, except the clock ports, whose trees
# stay as built.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set protected 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      set protected 1
    }
  }
  if {$protected} {
    continue
  }
  set box [$bterm getBBox]
  set cell [odb::dbInst_create $block $diode eco_port_diode_$port_diodes]
  [$cell findITerm A] connect $net
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  incr port_diodes
}
utl::info FLW 9206 "ECO placed $port_diodes diodes beside input ports"
detailed_placement -max_displacement {1100 220}

set touched_nets [dict create]
set touched_cells 0
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 9201 "ECO touched $touched_cells cells and [dict size $touched_nets] nets"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ============================================================================
# Detailed route, antennas and fill
# ============================================================================

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Antenna repair with a margin of 10% on the checks that OpenROAD makes
repair_antennas -ratio_margin 10
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco.tcl: nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Repair cells that legalization moved far at global route
# grt_displacement.rpt of the source variant lists them; each moved more
# than 50 um is reported with its worst slack at every corner.
if {[env_var_exists_and_non_empty GRT_DISPLACEMENT] && [file exists $::env(GRT_DISPLACEMENT)]} {
  set source [open $::env(GRT_DISPLACEMENT)]
  set handle [open $::env(REPORTS_DIR)/eco_displaced.rpt w]
  puts $handle [format "%-40s %9s %s" cell moved_um "setup slack ns by corner"]
  gets $source
  while {[gets $source line] >= 0} {
    if {![regexp {^(\S+)\s+(?:\S+\s+){6}(\S+)} $line -> name distance]} {
      error "eco.tcl: unreadable line in $::env(GRT_DISPLACEMENT): $line"
    }
    if {$distance <= 50.0} {
      continue
    }
    set slacks {}
    set cell [get_cells -quiet $name]
    if {[llength $cell]} {
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      foreach corner $::env(CORNERS) {
        set path [lindex [find_timing_paths -through $output -path_delay max -scenes $corner] 0]
        lappend slacks "$corner [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]"
      }
    } else {
      set slacks "removed"
    }
    puts $handle [format "%-40s %9.2f %s" $name $distance [join $slacks ", "]]
  }
  close $source
  close $handle
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
