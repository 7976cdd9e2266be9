# ============================================================================
# integration_figures.tcl
# Run figures of the chip integration notes
# ============================================================================

set script     [file normalize [info script]]
set repository [file dirname [file dirname $script]]

proc fail {message} {
  puts "FIGURES FAIL  $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc figure {section label value} {
  puts "FIGURE|$section|$label|$value"
}

proc require {files} {
  set missing {}
  foreach file $files {
    if {![file isfile $file] || ![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    foreach file $missing {
      puts "missing input: $file"
    }
    fail "[llength $missing] input file(s) missing"
  }
}

# ============================================================================
# Settings
# ============================================================================

set results [setting FIGURES_RESULTS ""]
if {$results eq ""} {
  fail "set FIGURES_RESULTS to the results folder of a routed top run"
}
set results [file normalize $results]
set run     [file tail $results]

set build            $repository/build
set tile_results     [setting FIGURES_TILE_RESULTS     $build/resolver_tile/results/ihp-sg13g2/resolver_tile/base]
set tile_parasitics  [setting FIGURES_TILE_PARASITICS  $build/signoff/resolver_tile/parasitics]
set tile_views       [setting FIGURES_VIEWS            $repository/views]
set work             [setting FIGURES_WORK             $build/integration_figures/$run]
set threads          [setting FIGURES_THREADS          3]
set time_limit       [setting FIGURES_TIME_LIMIT       1800]
set constraints      [setting FIGURES_CONSTRAINTS      $repository/constraints/bulldog_var.sdc]
set platform         [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set top_database     $results/6_final.odb
set tile_database    $tile_results/6_final.odb
set top_netlist      $work/bulldog_var.v
set tile_netlist     $work/resolver_tile.v

# Corner names
# The kit has no -40 C view of the SRAM, so the fast corner takes its -55 C view.
set cell_corners  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set extractions   {slow slow typ nominal fast fast}

proc cell_liberty {corner revision} {
  set name sg13g2_stdcell_[dict get $::cell_corners $corner].lib
  if {$revision eq "kit"} {
    return $::kit/sg13g2_stdcell/lib/$name
  }
  return $::platform/$name
}

proc sram_liberty {corner} {
  return $::kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_[dict get $::sram_corners $corner].lib
}

proc top_parasitics {corner} {
  return $::results/6_1_fill_[dict get $::extractions $corner].spef
}

proc tile_parasitics {corner} {
  return $::tile_parasitics/[dict get $::cell_corners $corner].spef
}

set part [setting FIGURES_PART ""]

# ============================================================================
# Driver
# ============================================================================

# Every part runs in a session of its own, one corner each, and prints its
# figures as FIGURE lines. A part that fails, times out or leaves out its
# closing line fails the whole run.
if {$part eq ""} {
  set inputs [list $top_database $tile_database $constraints]
  foreach corner {slow typ fast} {
    lappend inputs [top_parasitics $corner] [tile_parasitics $corner] \
      [cell_liberty $corner platform] [sram_liberty $corner] $tile_views/resolver_tile_$corner.lib
  }
  lappend inputs [cell_liberty slow kit] [cell_liberty fast kit]
  require $inputs
  foreach tool {openroad sta timeout} {
    if {[auto_execok $tool] eq ""} {
      fail "$tool is not on PATH"
    }
  }
  file mkdir $work

  set sessions {
    openroad {netlist bulldog_var}
    openroad {netlist resolver_tile}
    openroad {physical}
    sta      {flat slow}
    sta      {flat typ}
    sta      {flat fast}
    sta      {controls slow}
    sta      {controls fast}
    openroad {ports slow platform func}
    openroad {ports typ platform func}
    openroad {ports fast platform func}
    openroad {ports slow kit func}
    openroad {ports fast kit func}
    openroad {ports slow platform shift}
    openroad {ports fast platform shift}
  }

  set figures {}
  set values  [dict create]
  foreach {tool session} $sessions {
    set log $work/[join $session _].log
    set started [clock seconds]
    set ::env(FIGURES_PART) $session
    set command [list timeout $time_limit $tool -no_init -no_splash -threads $threads -exit $script]
    set code [catch {exec {*}$command >& $log} message options]
    unset ::env(FIGURES_PART)
    set seconds [expr {[clock seconds] - $started}]
    if {$code} {
      set status [dict get $options -errorcode]
      switch -- [lindex $status 0] {
        CHILDSTATUS {
          set exit_code [lindex $status 2]
          set reason [expr {$exit_code == 124 ? "timed out after $time_limit s" : "exited with $exit_code"}]
        }
        CHILDKILLED { set reason "was killed by [lindex $status 2]" }
        default     { set reason "could not run: $message" }
      }
      set handle [open $log]
      set lines [split [read $handle] \n]
      close $handle
      foreach line [lsearch -all -inline -regexp $lines {FIGURES FAIL|^Error|ERROR}] {
        puts "  $line"
      }
      fail "part '$session' $reason, see $log"
    }

    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle
    if {[lsearch -exact $lines "PART DONE $session"] < 0} {
      fail "part '$session' ended without its closing line, see $log"
    }
    foreach line $lines {
      if {[regexp {^FIGURE\|([^|]*)\|([^|]*)\|(.*)$} $line -> section label value]} {
        lappend figures [list $section $label $value]
        dict set values $label $value
      }
    }
    puts [format "part %-28s %4d s" $session $seconds]
  }

  proc value_of {label} {
    if {![dict exists $::values $label]} {
      fail "no figure '$label' in the parts' output"
    }
    return [dict get $::values $label]
  }

  # Tile clock by the view against flat
  set flat_late [lindex [value_of "clk_core tile registers, slow"] 2]
  set view_late [lindex [value_of "tile registers by the view, slow"] 2]
  lappend figures [list 11 "tile register clock, view earlier than flat at slow (late)" \
    [format "%.3f ns" [expr {$flat_late - $view_late}]]]

  # Shift hold against func hold
  set different {}
  foreach group {s_axis_in s_axis_tready m_axis_tready m_axis_out rst_core_n rst_fab_n scan_in scan_out} {
    set func  [lindex [value_of "$group hold, fast, platform, func"] 0]
    set shift [lindex [value_of "$group hold, fast, platform, shift"] 0]
    if {$func ne $shift} {
      lappend different "$group $shift (func $func)"
    }
  }
  lappend figures [list 6.2 "port hold in shift equal to func" \
    [expr {[llength $different] ? "no: [join $different {, }]" : "yes, all 8 groups"}]]

  set figures [lsort -dictionary -index 0 $figures]
  set handle [open $work/figures.txt w]
  puts $handle "# Generated by scripts/integration_figures.tcl from $results"
  puts ""
  puts "Figures of run $run"
  foreach row $figures {
    lassign $row section label value
    set line [format "%-5s %-62s %s" $section $label $value]
    puts $line
    puts $handle $line
  }
  close $handle
  puts ""
  puts "FIGURES PASS  [llength $figures] figures of run $run, written to $work/figures.txt"
  exit 0
}

# ============================================================================
# Parts
# ============================================================================

# Everything below stops the session with a failure, including Tcl errors.
if {[catch {

lassign $part name corner revision mode

# ============================================================================
# Netlists from the final databases
# ============================================================================

# The flow's 6_final.v leaves out the antenna diodes, whose pins split the
# extracted nets, so the flat sessions read netlists written from the
# databases that were extracted.
if {$name eq "netlist"} {
  set level    $corner
  set database [dict get [list bulldog_var $top_database resolver_tile $tile_database] $level]
  require [list $database]
  read_db $database
  write_verilog $work/$level.v
  puts "netlist $work/$level.v written from $database"
}

# ============================================================================
# Keep-outs and supply pins
# ============================================================================

if {$name eq "physical"} {
  require [list $top_database]
  read_db $top_database
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
  }

  proc point {x y} {
    return "([um $x], [um $y])"
  }

  # Die, core and macros
  figure 1.1 "die" "[um [$die dx]] x [um [$die dy]] um"
  figure 1.1 "core" "[point [$core xMin] [$core yMin]] to [point [$core xMax] [$core yMax]]"

  # Macros by short name (tile0, s0, d)
  set macros [dict create]
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set instance_name [$instance getName]
    set box [$instance getBBox]
    figure 1.2 $instance_name \
      "[$instance getOrient] [point [$box xMin] [$box yMin]] to [point [$box xMax] [$box yMax]]"
    if {[regexp {u_tile(\d+)} $instance_name -> index]} {
      dict set macros tile$index [$instance getBBox]
    } elseif {[regexp {u_sram_(\w+)/} $instance_name -> index]} {
      dict set macros $index [$instance getBBox]
    } else {
      error "macro $instance_name is neither a tile nor an SRAM"
    }
  }
  foreach macro {tile0 tile1 tile2 tile3 s0 s1 s2 s3 s4 s5 s6 s7 d} {
    if {![dict exists $macros $macro]} {
      error "macro $macro not found in $top_database"
    }
  }

  # Placement blockages, each matched to the macro it holds
  set blockages [dict create]
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      incr hard
    }
    dict for {macro outline} $macros {
      if {[$box xMin] <= [$outline xMin] && [$box yMin] <= [$outline yMin]
          && [$box xMax] >= [$outline xMax] && [$box yMax] >= [$outline yMax]} {
        dict set blockages $macro $box
      }
    }
  }
  set count [llength [$block getBlockages]]
  if {[dict size $blockages] != [dict size $macros]} {
    error "[dict size $blockages] of [dict size $macros] macros have a placement blockage"
  }
  figure 3 "placement blockages" "$count, $hard hard"

  # Reach beyond the macro, sides at the core edge left out
  foreach kind {tile sram} {
    set reaches {}
    dict for {macro outline} $macros {
      if {[string match tile* $macro] != ($kind eq "tile")} continue
      set box [dict get $blockages $macro]
      foreach {outer inner edge} [list \
          [$box xMin] [$outline xMin] [$core xMin] [$outline xMax] [$box xMax] [$core xMax] \
          [$box yMin] [$outline yMin] [$core yMin] [$outline yMax] [$box yMax] [$core yMax]] {
        if {$outer != $edge && $inner != $edge} {
          lappend reaches [um [expr {$inner - $outer}]]
        }
      }
    }
    figure 3 "blockage reach beyond [dict get {tile "a tile" sram "an SRAM"} $kind] (um)" [join [lsort -unique $reaches] ", "]
  }

  proc box_of {macro side} {
    set box [dict get $::blockages $macro]
    return [$box $side]
  }
  proc outline_of {macro side} {
    set box [dict get $::macros $macro]
    return [$box $side]
  }

  # Rows left between the macros
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  figure 3 "row height (um)" $row_height

  set channel [expr {[outline_of tile1 yMin] - [outline_of tile0 yMax]}]
  set left    [expr {[box_of tile1 yMin] - [box_of tile0 yMax]}]
  figure 3 "channel between the tiles of a column" \
    "[um $channel] um, [expr {$left <= 0 ? "blocked" : "[um $left] um left"}]"

  set west  [tcl::mathfunc::max [box_of s0 xMax] [box_of s1 xMax] [box_of s2 xMax] [box_of s3 xMax]]
  set east  [tcl::mathfunc::min [box_of s4 xMin] [box_of s5 xMin] [box_of s6 xMin] [box_of s7 xMin]]
  set floor [box_of d yMax]
  set tiles [tcl::mathfunc::min [box_of tile0 yMin] [box_of tile2 yMin]]
  figure 3 "central column below the tiles" "x = [um $west] to [um $east] from y = [um $floor] to [um $tiles]"
  figure 3 "spine and its channels" \
    "x = [um [box_of tile0 xMax]] to [um [box_of tile2 xMin]] up to y = [um [$core yMax]] (core top)"

  foreach {lower upper label} {s0 s1 "pin channel S0 and S1" s2 s3 "pin channel S2 and S3"
                               s4 s5 "pin channel S4 and S5" s6 s7 "pin channel S6 and S7"
                               s1 s2 "SRAM backs S1 and S2"  s5 s6 "SRAM backs S5 and S6"
                               s3 tile0 "SRAM S3 to tile0"   s7 tile2 "SRAM S7 to tile2"} {
    set gap  [expr {[outline_of $upper yMin] - [outline_of $lower yMax]}]
    set free [expr {[box_of $upper yMin] - [box_of $lower yMax]}]
    figure 3 $label "[um $free] of [um $gap] um left"
  }
  figure 3 "gap beside D, west" "x = [um [box_of s0 xMax]] to [um [box_of d xMin]] below y = [um [box_of d yMax]]"
  figure 3 "gap beside D, east" "x = [um [box_of d xMax]] to [um [box_of s4 xMin]] below y = [um [box_of d yMax]]"

  # Supply shapes on the two top metals
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no supply net $net_name"
    }
    set shapes {}
    foreach special [$net getSWires] {
      foreach wire [$special getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2}} continue
        lappend shapes [list $layer [$wire getWireShapeType] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
    if {![llength $shapes]} {
      error "$net_name has no shape on TopMetal1 or TopMetal2"
    }

    # Ring
    set ring_widths {}
    set insides [dict create]
    foreach shape $shapes {
      lassign $shape layer type x0 y0 x1 y1
      if {$type ne "RING"} continue
      lappend ring_widths [um [expr {min($x1 - $x0, $y1 - $y0)}]]
      dict set insides west  [um [expr {$x0 - [$die xMin]}]] 1
      dict set insides south [um [expr {$y0 - [$die yMin]}]] 1
      dict set insides east  [um [expr {[$die xMax] - $x1}]] 1
      dict set insides north [um [expr {[$die yMax] - $y1}]] 1
    }
    if {![llength $ring_widths]} {
      error "$net_name has no ring"
    }
    set inside_text {}
    foreach side {west south east north} {
      lappend inside_text "$side [tcl::mathfunc::min {*}[dict keys [dict get $insides $side]]]"
    }
    figure 4.1 "$net_name ring" "[join [lsort -unique $ring_widths] /] um wide, inside the die edge by [join $inside_text {, }] um"

    # Straps span the ring, anything shorter is a segment
    foreach layer {TopMetal2 TopMetal1} {
      set spans [dict create]
      foreach shape $shapes {
        lassign $shape shape_layer type x0 y0 x1 y1
        if {$shape_layer ne $layer || $type ne "STRIPE"} continue
        set span [expr {$layer eq "TopMetal2" ? [list $x0 $x1] : [list $y0 $y1]}]
        dict lappend spans $span $shape
      }
      set longest {}
      set length 0
      dict for {span members} $spans {
        if {[lindex $span 1] - [lindex $span 0] > $length} {
          set length [expr {[lindex $span 1] - [lindex $span 0]}]
          set longest $span
        }
      }
      set edges  {}
      set widths {}
      dict for {span members} $spans {
        foreach shape $members {
          lassign $shape shape_layer type x0 y0 x1 y1
          if {$span eq $longest} {
            lappend edges  [expr {$layer eq "TopMetal2" ? $y0 : $x0}]
            lappend widths [um [expr {$layer eq "TopMetal2" ? $y1 - $y0 : $x1 - $x0}]]
          } else {
            figure 4.1 "$net_name $layer segment" \
              "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um at x = [um $x0], y = [um $y0] to [um $y1]"
          }
        }
      }
      set edges [lsort -integer $edges]
      set pitch [expr {[lindex $edges 1] - [lindex $edges 0]}]
      set uniform 1
      for {set index 1} {$index < [llength $edges]} {incr index} {
        if {[lindex $edges $index] - [lindex $edges [expr {$index - 1}]] != $pitch} {
          set uniform 0
        }
      }
      set axis [expr {$layer eq "TopMetal2" ? "y" : "x"}]
      set along [expr {$layer eq "TopMetal2" ? "x" : "y"}]
      figure 4.1 "$net_name $layer straps" \
        "[llength $edges], [join [lsort -unique $widths] /] um, $axis = [um [lindex $edges 0]] + [um $pitch] k[expr {$uniform ? "" : " (pitch not uniform)"}], $along = [um [lindex $longest 0]] to [um [lindex $longest 1]]"
    }

    # Supply pins of the abstract
    set layers [dict create]
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    if {![dict size $layers]} {
      error "$net_name has no supply pin"
    }
    figure 4.1 "$net_name supply pin shapes" [join [lmap {layer count} $layers {list $layer $count}] ", "]
  }
}

# ============================================================================
# Parasitics and flat netlists
# ============================================================================

proc has_load {pin} {
  set loaded 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $others finish
  return $loaded
}

# Outputs that drive nothing (the tree's dummy loads, unused SRAM bits) have
# no net to extract and are left out.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S.*)$} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin ne "NULL" && ![has_load $pin]} {
      incr unloaded
    } else {
      lappend unannotated $pin_name
    }
  }
  puts "drivers without parasitics: [llength $unannotated] ($unloaded unloaded outputs skipped)"
  if {[llength $unannotated]} {
    foreach pin_name [lrange $unannotated 0 9] {
      puts "  $pin_name"
    }
    error "[llength $unannotated] net(s) have no parasitics"
  }
}

proc read_parasitics {commands} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $commands} message]
  set log [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  set warnings [lsearch -all -inline -regexp [split $log \n] {^(Warning|\[WARNING)}]
  if {[llength $warnings]} {
    foreach line [lrange $warnings 0 9] {
      puts "  $line"
    }
    error "[llength $warnings] SPEF warning(s), the parasitics do not match the netlists"
  }
}

proc read_flat {corner} {
  require [list [cell_liberty $corner platform] [sram_liberty $corner] $::tile_netlist $::top_netlist \
    [top_parasitics $corner] [tile_parasitics $corner]]
  read_liberty [cell_liberty $corner platform]
  read_liberty [sram_liberty $corner]
  read_verilog $::tile_netlist
  read_verilog $::top_netlist
  link_design bulldog_var

  set black_boxes 0
  set leaves [sta::leaf_instance_iterator]
  while {[$leaves has_next]} {
    if {[[$leaves next] liberty_cell] eq "NULL"} {
      incr black_boxes
    }
  }
  $leaves finish
  if {$black_boxes} {
    error "$black_boxes instance(s) have no Liberty cell"
  }

  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "resolver_tile"} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {![llength $tiles]} {
    error "the top holds no resolver_tile instance"
  }
  read_parasitics {
    read_spef [top_parasitics $corner]
    foreach tile $tiles {
      read_spef -path $tile [tile_parasitics $corner]
    }
  }
  check_annotation
  return [lsort $tiles]
}

# Kind of a register clock pin: tile, sram or top
proc sink_kind {pin tiles} {
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    return sram
  }
  if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
    return tile
  }
  return top
}

# ============================================================================
# Clock insertion, flat
# ============================================================================

if {$name eq "flat"} {
  set tiles [read_flat $corner]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  source $constraints
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  foreach clock {clk_core clk_fab} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict lappend sinks [sink_kind $pin $tiles] $pin
    }
    foreach kind {top tile sram} label {"registers" "tile registers" "SRAM clock pins"} {
      if {![dict exists $sinks $kind]} continue
      set pins  [dict get $sinks $kind]
      set early {}
      set late  {}
      set total 0.0
      foreach pin $pins {
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late  [get_property $pin arrival_max_rise]
        lappend early $pin_early
        lappend late  $pin_late
        set total [expr {$total + ($pin_early + $pin_late) / 2.0}]
      }
      set text [expr {$kind eq "top" && $clock eq "clk_core" ? "top registers" : $label}]
      figure 5.2 "$clock $text, $corner" [format "%.3f to %.3f ns, %d pins" \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $pins]]
      if {$kind eq "top"} {
        figure 5.2 "$clock mean over the top's registers, flat, $corner" \
          [format "%.3f ns" [expr {$total / [llength $pins]}]]
      }
    }
  }
}

# ============================================================================
# Test controls and scan chains, flat
# ============================================================================

proc worst_arrival {pins} {
  set worst ""
  set reached 0
  foreach pin $pins {
    set pin_reached 0
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set pin_reached 1
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
    incr reached $pin_reached
  }
  return [list $worst $reached]
}

proc driver_of {pin} {
  set found NULL
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found $other
    }
  }
  $others finish
  return $found
}

# Source of a pin: a scan cell, a port or anything else
proc source_of {pin} {
  while 1 {
    set driver [driver_of $pin]
    if {$driver eq "NULL"} {
      return [list open [get_full_name $pin]]
    }
    if {[$driver is_top_level_port]} {
      return [list port [get_full_name $driver]]
    }
    set instance [$driver instance]
    if {[$instance find_pin SCD] ne "NULL"} {
      return [list cell [get_full_name $instance]]
    }
    set cell [$instance liberty_cell]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      return [list logic [get_full_name $driver]]
    }
    set next NULL
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_load]} {
        set next $candidate
      }
    }
    $pins finish
    set pin $next
  }
}

# Scan cell behind a tile's scan input, through buffers and inverters
proc first_cell {pin tile} {
  set pending [list $pin]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {![$other is_load] || ![$other is_leaf]} continue
      if {![string match $tile/* [get_full_name $other]]} continue
      set instance [$other instance]
      if {[$other port_name] eq "SCD"} {
        $others finish
        return [get_full_name $instance]
      }
      set cell [$instance liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set outputs [$instance pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[$output is_driver]} {
            lappend pending $output
          }
        }
        $outputs finish
      }
    }
    $others finish
  }
  return ""
}

if {$name eq "controls"} {
  set tiles [read_flat $corner]

  # Driving cell and derates of the constraints, each control alone from a
  # virtual clock at 0 ns.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode}]
  create_clock -name clk_core -period 7.519 [get_ports clk_core]
  create_clock -name clk_fab  -period 10.0  [get_ports clk_fab]
  create_clock -name control  -period 40.0

  set scan_cells {}
  set gate_enables {}
  foreach pin [get_pins -hierarchical */SCE] {
    if {[[$pin instance] liberty_cell] eq "NULL"} continue
    set instance [$pin instance]
    if {[$instance find_pin SCD] ne "NULL"} {
      lappend scan_cells $pin
    } else {
      lappend gate_enables $pin
    }
  }
  set tile_enables {}
  set top_enables {}
  foreach pin $scan_cells {
    if {[sink_kind $pin $tiles] eq "tile"} {
      lappend tile_enables $pin
    } else {
      lappend top_enables $pin
    }
  }

  set_input_delay 0.0 -clock control [get_ports scan_en]
  sta::worst_slack_cmd max
  set all_enables [concat $scan_cells $gate_enables]
  lassign [worst_arrival $all_enables] worst reached
  if {$worst eq "" || $reached != [llength $all_enables]} {
    error "scan_en reaches $reached of [llength $all_enables] scan enable pins"
  }
  figure 8 "scan_en to every scan enable pin, $corner" \
    [format "%.3f ns, %d pins (%d scan cells, %d clock gates)" $worst $reached [llength $scan_cells] [llength $gate_enables]]
  foreach group {tile_enables top_enables gate_enables} label {"tiles' flops" "top's flops" "clock gates"} {
    lassign [worst_arrival [set $group]] worst reached
    figure 8 "scan_en to the $label, $corner" [format "%.3f ns, %d pins" $worst $reached]
  }
  unset_input_delay -clock control [get_ports scan_en]

  set_input_delay 0.0 -clock control [get_ports test_mode]
  sta::worst_slack_cmd max
  set reset_pins {}
  foreach pin [concat [get_pins -hierarchical */RESET_B] [get_pins -hierarchical */SET_B]] {
    if {[[$pin instance] liberty_cell] ne "NULL"} {
      lappend reset_pins $pin
    }
  }
  lassign [worst_arrival $reset_pins] worst reached
  if {$worst eq ""} {
    error "test_mode reaches no reset pin"
  }
  figure 8 "test_mode to every reset pin it reaches, $corner" [format "%.3f ns, %d of %d reset pins" $worst $reached [llength $reset_pins]]

  # Reset pins out of test_mode's reach, by source
  set sources [dict create]
  foreach pin $reset_pins {
    lassign [worst_arrival [list $pin]] pin_worst pin_reached
    if {$pin_reached} continue
    lassign [source_of $pin] kind source
    switch -- $kind {
      port    { dict incr sources "port $source" }
      cell    { dict incr sources "a scan cell" }
      open    { dict incr sources "no driver" }
      default {
        set master [[[[sta::find_pin $source] instance] liberty_cell] name]
        dict incr sources [expr {[string match *tie* $master] ? "tie cells" : $master}]
      }
    }
  }
  set unreached [lmap {source count} $sources {string cat $count " from " $source}]
  figure 8 "reset pins test_mode does not reach, $corner" \
    [expr {[llength $unreached] ? [join $unreached ", "] : "none"}]

  # Scan chains, traced through buffers and inverters from each scan_in
  if {$corner eq "slow"} {
    set successors [dict create]
    foreach pin $scan_cells {
      set instance [$pin instance]
      set origin [source_of [$instance find_pin SCD]]
      if {[lindex $origin 0] ni {cell port}} {
        error "[get_full_name $instance]: SCD driven by [lindex $origin 0] [lindex $origin 1]"
      }
      dict lappend successors $origin [get_full_name $instance]
    }

    set core_cells [dict create]
    foreach cell [all_registers -clock clk_core -cells] {
      dict set core_cells [get_full_name $cell] 1
    }
    set fab_cells [dict create]
    foreach cell [all_registers -clock clk_fab -cells] {
      dict set fab_cells [get_full_name $cell] 1
    }

    set tile_chains [dict create]
    foreach tile $tiles {
      foreach pin [get_pins $tile/scan_in*] {
        set cell [first_cell $pin $tile]
        if {$cell ne ""} {
          regexp {\[(\d+)\]$} [get_full_name $pin] -> index
          dict set tile_chains $cell "$tile chain $index"
        }
      }
    }

    set width [llength [get_ports scan_in*]]
    set traced 0
    set longest 0
    for {set chain 0} {$chain < $width} {incr chain} {
      set end [source_of [sta::find_pin "scan_out\[$chain\]"]]
      set node [list port "scan_in\[$chain\]"]
      set members {}
      while {$node ne $end} {
        if {![dict exists $successors $node]} {
          error "chain $chain ends after [llength $members] cells, scan_out\[$chain\] is driven by $end"
        }
        set following [dict get $successors $node]
        if {[llength $following] != 1} {
          error "chain $chain forks into [llength $following] after [llength $members] cells"
        }
        lappend members [lindex $following 0]
        set node [list cell [lindex $following 0]]
      }
      set domains {}
      set owners {}
      foreach member $members {
        if {[dict exists $core_cells $member]} {
          lappend domains clk_core
        }
        if {[dict exists $fab_cells $member]} {
          lappend domains clk_fab
        }
        set owner [lindex [split $member /] 0]
        lappend owners [expr {$owner in $tiles ? $owner : "top"}]
      }
      set domains [lsort -unique $domains]
      set owners  [lsort -unique $owners]
      incr traced [llength $members]
      set longest [expr {max($longest, [llength $members])}]
      set contents [join $owners /]
      if {[dict exists $tile_chains [lindex $members 0]]} {
        set contents [dict get $tile_chains [lindex $members 0]]
      }
      figure 8 "chain $chain" "[join $domains /], [llength $members] cells, $contents"
    }
    if {$traced != [llength $scan_cells]} {
      error "$traced of [llength $scan_cells] scan cells are on a chain"
    }
    figure 8 "scan cells on the chains" $traced
    figure 8 "longest chain" $longest
  }
}

# ============================================================================
# Port timing by the tile's views
# ============================================================================

proc path_text {end} {
  set start_pin [get_full_name [[[$end path] start_path] pin]]
  set end_pin   [get_full_name [$end pin]]
  return [format "%+.3f ns, %s to %s" [sta::time_sta_ui [$end slack]] $start_pin $end_pin]
}

proc worst_path {check arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $check \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path [join $arguments]"
  }
  return [path_text [lindex $ends 0]]
}

# Largest load on the worst path, from the report's Cap column
proc largest_load {check arguments} {
  sta::redirect_string_begin
  report_checks {*}$arguments -path_delay $check -fields {cap} -digits 3
  set report [sta::redirect_string_end]
  set largest ""
  foreach line [split $report \n] {
    if {![regexp {^\s+(\d+\.\d+)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+[\^v]\s+(\S+)} $line -> load pin_name]} continue
    if {$largest eq "" || $load > [lindex $largest 0]} {
      set largest [list $load $pin_name]
    }
  }
  if {$largest eq ""} {
    error "no load in the $check report [join $arguments]"
  }
  return [format "%.0f fF at %s" [expr {[lindex $largest 0] * 1000.0}] [lindex $largest 1]]
}

if {$name eq "ports"} {
  set liberty_files [list [cell_liberty $corner $revision] $tile_views/resolver_tile_$corner.lib [sram_liberty $corner]]
  require [concat $liberty_files [list $top_database [top_parasitics $corner] $constraints]]
  foreach file $liberty_files {
    read_liberty $file
  }
  read_db $top_database
  read_parasitics {
    read_spef [top_parasitics $corner]
  }
  check_annotation
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  source $constraints
  set_propagated_clock [all_clocks]
  set session "$corner, $revision, $mode"

  if {$revision eq "platform" && $mode eq "func"} {
    foreach clock {clk_core clk_fab} {
      figure 5.2 "$clock mean arrival of the constraints, $corner" [format "%.3f ns" [mean_clock_arrival $clock]]
    }
  }

  set groups {
    s_axis_in     {-from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}}
    s_axis_tready {-to   s_axis_tready}
    m_axis_tready {-from m_axis_tready}
    m_axis_out    {-to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}}
    rst_core_n    {-from rst_core_n}
    rst_fab_n     {-from rst_fab_n}
    scan_in       {-from scan_in[*]}
    scan_out      {-to   scan_out[*]}
  }
  if {$revision eq "kit"} {
    set groups [lrange $groups 0 3]
  }
  set check [dict get {slow max typ "" fast min} $corner]
  set check_name [dict get {max setup min hold} [expr {$check eq "" ? "max" : $check}]]
  if {$check ne ""} {
    foreach {group ports} $groups {
      lassign $ports flag pattern
      figure 6.2 "$group $check_name, $session" [worst_path $check [list $flag [get_ports $pattern]]]
    }
    if {$revision eq "platform"} {
      figure 6.2 "every path $check_name, $session" [worst_path $check {}]
    }
    if {$revision eq "platform" && $mode eq "func" && $check eq "max"} {
      foreach {group ports} [lrange $groups 0 3] {
        lassign $ports flag pattern
        figure 6.2 "$group setup path, largest load, $session" [largest_load max [list $flag [get_ports $pattern]]]
      }
    }
  }

  # Ports in mode shift, worst of them
  # Each search frees the path ends of the one before, so each is read
  # before the next.
  if {$mode eq "shift" && $check eq "max"} {
    set worst ""
    foreach {flag ports} [list -from [all_inputs] -to [all_outputs]] {
      set ends [find_timing_paths $flag $ports -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} continue
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [path_text [lindex $ends 0]]]
      }
    }
    if {$worst eq ""} {
      error "no port path in mode shift"
    }
    figure 6.2 "every port setup, $session" [lindex $worst 1]
  }

  # Tile registers by the view: arrival at the tile's clock pin plus the
  # view's scalar clock tree path
  if {$corner eq "slow" && $revision eq "platform" && $mode eq "func"} {
    set view $tile_views/resolver_tile_slow.lib
    set handle [open $view]
    set text [read $handle]
    close $handle
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
      if {![regexp $pattern $text -> tree($side)]} {
        error "$view has no ${side}_clock_tree_path"
      }
    }
    set early {}
    set late  {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == resolver_tile" *] -filter "name == clk_core"] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late  [get_property $pin arrival_max_rise]
    }
    if {[llength $early] != 4} {
      error "[llength $early] tile clock pins found, expected 4"
    }
    set pin_early [tcl::mathfunc::min {*}$early]
    set pin_late  [tcl::mathfunc::max {*}$late]
    figure 5.2 "tile clock pins, slow" [format "%.3f to %.3f ns" $pin_early $pin_late]
    figure 5.2 "view clock tree path, slow" [format "%.3f to %.3f ns" $tree(min) $tree(max)]
    figure 5.2 "tile registers by the view, slow" [format "%.3f to %.3f ns" \
      [expr {$pin_early + $tree(min)}] [expr {$pin_late + $tree(max)}]]
  }
}

puts "PART DONE $part"

} message]} {
  fail "part '$part' stopped: $message"
}
exit 0
