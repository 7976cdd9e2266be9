# ============================================================================
# clock_insertion.tcl
# Clock arrival at every sink, one corner
# ============================================================================

# openroad -no_init -exit scripts/clock_insertion.tcl, with
#   INSERTION_DB          routed database (.odb)
#   INSERTION_SPEF        its parasitics at the corner
#   INSERTION_CORNER      slow, typ or fast
#   INSERTION_OUTPUT      TSV to write
#   INSERTION_SDC         constraints, default constraints/bulldog_var.sdc
#   INSERTION_TILE_VIEWS  tile Liberty views, default build/bulldog_var/tile_views
#   SIGNOFF_MODE          mode of the SDC, default func
# A session loads one corner only, since with several corners loaded the
# fast corner takes the slow corner's delays.

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "CLOCK INSERTION FAIL  $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

if {[catch {

# ============================================================================
# Settings
# ============================================================================

set database   [file normalize [setting INSERTION_DB]]
set parasitics [file normalize [setting INSERTION_SPEF]]
set corner     [setting INSERTION_CORNER]
set output     [file normalize [setting INSERTION_OUTPUT]]
set sdc_file   [file normalize [setting INSERTION_SDC $root/constraints/bulldog_var.sdc]]
set tile_views [file normalize [setting INSERTION_TILE_VIEWS $root/build/bulldog_var/tile_views]]
set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]

# The kit has no -40 C view of the SRAM, so the fast cells pair with its
# -55 C view.
switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { fail "corner '$corner' is not slow, typ or fast" }
}

# Cells by the flow platform's Liberty, as the flow and sign-off read them
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set kit      [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set liberty_files [list \
  $platform/lib/sg13g2_stdcell_$cell_corner.lib \
  $tile_views/resolver_tile_$corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]

foreach input [list $database $parasitics $sdc_file {*}$liberty_files] {
  if {![file isfile $input] || ![file readable $input]} {
    fail "missing input $input"
  }
}

# ============================================================================
# Design
# ============================================================================

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database

# A SPEF written from another database still loads, with a warning for
# each name it cannot find, so any warning stops the session.
sta::redirect_string_begin
set code [catch {read_spef $parasitics} message]
set spef_log [sta::redirect_string_end]
if {$code} {
  error $message
}
set spef_warnings [lsearch -all -inline -regexp [split $spef_log \n] {^\[?(Warning|WARNING)}]
if {[llength $spef_warnings]} {
  foreach line [lrange $spef_warnings 0 9] {
    puts "  $line"
  }
  fail "[llength $spef_warnings] SPEF warning(s), $parasitics does not match $database"
}

# A driver with loads and no parasitics would be timed as a bare pin.
# Outputs that drive nothing (the tree's dummy loads, idle spare cells)
# have no net to extract.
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

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [has_load $pin]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  foreach name [lrange $unannotated 0 9] {
    puts "  $name"
  }
  fail "[llength $unannotated] driver(s) with loads have no parasitics in $parasitics"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "design loaded in [elapsed] s"

# ============================================================================
# Sinks
# ============================================================================

# Register, SRAM and tile clock pins, then the clock inputs of the clock
# gates. A spare gate's GCLK drives nothing, so its CLK is a sink of the
# tree like a register's.
proc sink_kind {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} {
    return register
  }
  if {[$master getName] eq "resolver_tile"} {
    return tile
  }
  return macro
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin [sink_kind $pin]]
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      dict set sinks [get_full_name $pin] [list $pin gate]
    }
  }
}
if {![dict size $sinks]} {
  fail "$database has no clock sink"
}

# ============================================================================
# Arrivals
# ============================================================================

# Rising edge at the pin with propagated clocks, parasitics and the SDC's
# derates, so late and early differ by the derates besides the corner.
set rows {}
set unclocked {}
set shared {}
foreach name [lsort [dict keys $sinks]] {
  lassign [dict get $sinks $name] pin kind
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend shared "$name ([join $clocks {, }])"
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend rows [format "%s\t%s\t%s\t%.4f\t%.4f" $name [lindex $clocks 0] $kind $late $early]
}
foreach {list label} [list $unclocked "no clock arrival" $shared "more than one clock"] {
  if {[llength $list]} {
    foreach name [lrange $list 0 9] {
      puts "  $name"
    }
    fail "[llength $list] sink(s) with $label"
  }
}

# ============================================================================
# Table
# ============================================================================

file mkdir [file dirname $output]
set handle [open $output.part w]
puts $handle "# clock_insertion.tcl, corner $corner ($cell_corner), mode $::env(SIGNOFF_MODE)"
puts $handle "# database   $database"
puts $handle "# parasitics $parasitics"
puts $handle "# sdc        $sdc_file"
puts $handle "sink\tclock\tkind\tlate_ns\tearly_ns"
puts $handle [join $rows \n]
close $handle
file rename -force $output.part $output

set counts {}
foreach row $rows {
  dict incr counts [lindex [split $row \t] 2]
}
set summary [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]
puts "CLOCK INSERTION PASS  corner $corner: [llength $rows] sinks ($summary) in [elapsed] s, $output"

} message]} {
  fail "session stopped: $message"
}
exit 0
