# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its routed tiles, or of the tile alone
# (FLAT_LEVEL = bulldog_var or resolver_tile), with the flow platform's cell
# Liberty or the kit's own revision (FLAT_LIBERTY = platform or kit)
# ============================================================================

set started [clock milliseconds]
set repository [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FLAT FAIL  $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc elapsed {} {
  return [expr {([clock milliseconds] - $::started) / 1000}]
}

proc to_ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Everything below stops the session with a failure, including Tcl errors.
if {[catch {

# ============================================================================
# Settings
# ============================================================================

set corner          [setting FLAT_CORNER slow]
set mode            [setting FLAT_MODE   func]
set level           [setting FLAT_LEVEL  bulldog_var]
set revision        [setting FLAT_LIBERTY platform]
set build           $repository/build
set top_netlist     [setting FLAT_TOP_NETLIST     $build/signoff/bulldog_var/layout/final.v]
set tile_netlist    [setting FLAT_TILE_NETLIST    $build/signoff/resolver_tile/layout/final.v]
set top_parasitics  [setting FLAT_TOP_PARASITICS  $build/signoff/bulldog_var/parasitics]
set tile_parasitics [setting FLAT_TILE_PARASITICS $build/signoff/resolver_tile/parasitics]
set output          [file join [setting FLAT_OUTPUT $build/flat_timing] ${corner}_$mode]
set constraints     $repository/constraints/$level.sdc
if {$level ni {bulldog_var resolver_tile}} {
  fail "level '$level' is neither bulldog_var nor resolver_tile"
}

# The kit has no -40 C view of the SRAM, so the fast corner takes its -55 C view.
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set judged      max
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set judged      min
  }
  default { fail "corner '$corner' is neither slow nor fast" }
}
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}

# Sign-off and the flow read the flow platform's copy of the cell Liberty
# (revision 0.1.3). The kit ships revision 0.1.4, whose pin capacitances and
# tables differ; FLAT_LIBERTY = kit times with that one.
set libraries    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
switch -- $revision {
  platform { set cell_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib }
  kit      { set cell_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib }
  default  { fail "Liberty '$revision' is neither platform nor kit" }
}
set sram_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
set top_spef     $top_parasitics/$cell_corner.spef
set tile_spef    $tile_parasitics/$cell_corner.spef

puts "level $level, corner $corner, mode $mode, cell Liberty $revision"
puts "cell Liberty: $cell_liberty"
puts "cells at $cell_corner, SRAM at $sram_corner"
if {$corner eq "fast"} {
  puts "note: the SRAM has no -40 C view, its fast view is at -55 C"
}

# ============================================================================
# Inputs
# ============================================================================

file mkdir $output
foreach file [glob -nocomplain -directory $output *.rpt *.txt] {
  file delete $file
}

set missing {}
if {$level eq "bulldog_var"} {
  set inputs [list $cell_liberty $sram_liberty $tile_netlist $top_netlist $top_spef $tile_spef $constraints]
} else {
  set inputs [list $cell_liberty $tile_netlist $tile_spef $constraints]
}
foreach file $inputs {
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

# ============================================================================
# Netlists
# ============================================================================

read_liberty $cell_liberty
if {$level eq "bulldog_var"} {
  read_liberty $sram_liberty
}
read_verilog $tile_netlist
if {$level eq "bulldog_var"} {
  read_verilog $top_netlist
}
link_design $level

# Black boxes
set black_boxes {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
$leaves finish
puts "black boxes after link: [llength $black_boxes]"
if {[llength $black_boxes]} {
  foreach name [lrange $black_boxes 0 9] {
    puts "  $name"
  }
  fail "[llength $black_boxes] instance(s) have no Liberty cell"
}

# Tile instances
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "resolver_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort $tiles]
if {$level eq "bulldog_var" && ![llength $tiles]} {
  fail "the top holds no resolver_tile instance"
}
puts "tiles: $tiles"
puts "netlists read in [elapsed] s"

# ============================================================================
# Parasitics
# ============================================================================

# The netlists default to the sign-off exports, which were written from the
# same databases as the SPEF. The flow's 6_final.v leaves out the antenna
# diodes, and a diode pin in the middle of an extracted net then splits it,
# so every name the SPEF holds must be found.
sta::redirect_string_begin
set code [catch {
  if {$level eq "bulldog_var"} {
    read_spef $top_spef
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  } else {
    read_spef $tile_spef
  }
} message]
set spef_log [sta::redirect_string_end]
if {$code} {
  error $message
}

set handle [open $output/spef_warnings.txt w]
puts -nonewline $handle $spef_log
close $handle
set spef_warnings [lsearch -all -inline -regexp [split $spef_log \n] {^Warning}]
puts "SPEF warnings: [llength $spef_warnings]"
if {[llength $spef_warnings]} {
  foreach line [lrange $spef_warnings 0 9] {
    puts "  $line"
  }
  fail "[llength $spef_warnings] SPEF warning(s), the parasitics do not match the netlists"
}

# Unannotated drivers
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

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
# no net to extract and are left out of the count. A partly annotated driver
# is listed with its missing loads indented below it.
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ![has_load $pin]} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
set handle [open $output/annotation.txt w]
puts -nonewline $handle $annotation
close $handle
puts "drivers without parasitics: [llength $unannotated] ($unloaded unloaded outputs skipped)"
if {[llength $unannotated]} {
  foreach name [lrange $unannotated 0 9] {
    puts "  $name"
  }
  fail "[llength $unannotated] net(s) have no parasitics"
}
puts "parasitics read in [elapsed] s"

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $constraints
set_propagated_clock [all_clocks]
puts "constraints applied in [elapsed] s"

# ============================================================================
# Register groups
# ============================================================================

set tile_registers {}
set top_registers  {}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "registers: [llength $tile_registers] in tiles, [llength $top_registers] in the top"

if {$level eq "bulldog_var"} {
  set groups [list \
    "tile to spine" $tile_registers $top_registers  tile_to_spine \
    "spine to tile" $top_registers  $tile_registers spine_to_tile \
    "inside tiles"  $tile_registers $tile_registers inside_tiles]
} else {
  set groups {}
}

# ============================================================================
# Timing
# ============================================================================

set report_options {-format full_clock_expanded -fields {slew cap input_pins} -digits 3}
sta::parse_report_path_options flat_timing report_options full 0

set row [list all]
foreach check {max min} {
  set worst($check)   [sta::worst_slack_cmd $check]
  set failing($check) [sta::endpoint_violation_count $check]
  lappend row [to_ns $worst($check)] $failing($check)
}
set rows [list $row]

# Each search frees the path ends of the one before, so every list is used
# up before the next search.
foreach {label from to file} $groups {
  set row [list $label]
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -from $from -to $to -path_delay $check \
      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 9]
    set worst_slack none
    if {[llength $ends]} {
      set worst_slack [to_ns [[lindex $ends 0] slack]]
    }
    if {$file ne "inside_tiles"} {
      sta::redirect_file_begin $output/${name}_$file.rpt
      sta::report_path_ends $ends
      sta::redirect_file_end
    }

    set endpoints {}
    if {$worst_slack ne "none" && $worst_slack < 0.0} {
      set violations [find_timing_paths -from $from -to $to -path_delay $check \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
      foreach end $violations {
        if {[$end slack] < 0.0} {
          dict set endpoints [get_full_name [$end pin]] 1
        }
      }
    }
    lappend row $worst_slack [dict size $endpoints]
  }
  lappend rows $row
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $output/worst_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3 > $output/worst_setup_path.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3 > $output/worst_hold_path.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $output/worst_hold_endpoints.rpt
set run_time [elapsed]

# ============================================================================
# Summary
# ============================================================================

set layout "%-13s %-8s %-6s %-6s %-14s %10s %6s %10s %6s %8s"
set lines [list [format $layout level liberty corner mode paths "setup ns" fail "hold ns" fail "run s"]]
foreach row $rows {
  lassign $row label setup setup_failing hold hold_failing
  lappend lines [format $layout $level $revision $corner $mode $label $setup $setup_failing $hold $hold_failing $run_time]
}
set handle [open $output/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts ""
puts [join $lines \n]
puts ""

# Setup is judged at slow and hold at fast, on every path.
set check_name [expr {$judged eq "max" ? "setup" : "hold"}]
set worst_ns   [to_ns $worst($judged)]
if {$worst($judged) < 0.0} {
  fail "$check_name at $corner ($mode, $level, $revision Liberty): worst $worst_ns ns, $failing($judged) failing endpoint(s)"
}
puts "FLAT PASS  $check_name at $corner ($mode, $level, $revision Liberty): worst $worst_ns ns"

} message]} {
  fail "session stopped: $message"
}
exit 0
