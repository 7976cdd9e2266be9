# ============================================================================
# parity_paths.tcl
# Slack of the frame-parity paths at one corner
# ============================================================================

# PATHS_DB=DB PATHS_SPEF=SPEF PATHS_CORNER=slow|typ|fast [SIGNOFF_MODE=func|shift] [PATHS_PARITY=0]
#   [PATHS_NETS=FILE]
#   openroad -no_init -exit scripts/parity_paths.tcl
# Prints one PATH line for each path: its name, the check and the slack in
# ns, and the worst hold slack from m_axis_tready for comparison with
# release 1.3; PATHS_PARITY=0 gives that path alone, for release 1.3's
# top. With PATHS_NETS it also prints the worst slew of each listed net
# ("new" for a net the database lacks). A path that does not exist fails.

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "PARITY PATHS FAIL  $message"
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

set database   [file normalize [setting PATHS_DB]]
set parasitics [file normalize [setting PATHS_SPEF]]
set corner     [setting PATHS_CORNER]
set sdc_file   [file normalize [setting PATHS_SDC $root/constraints/bulldog_var.sdc]]
set tile_views [file normalize [setting PATHS_TILE_VIEWS $root/build/bulldog_var/tile_views]]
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

proc slack_of {name check arguments} {
  set paths [find_timing_paths -path_delay $check {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path for $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "PATH %-24s %-4s %8.3f" $name $check $slack]
}

# Slew of each listed net, the worst over its pins and both edges
proc net_slews {} {
  if {[setting PATHS_NETS none] eq "none"} return
  set handle [open [setting PATHS_NETS]]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      puts [format "SLEW %-28s %6s" $name new]
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    puts [format "SLEW %-28s %6.3f" $name $worst]
  }
}

set check [expr {$corner eq "fast" ? "min" : "max"}]
set flop spare_3_11_flop_0
if {[setting PATHS_PARITY 1] eq "0"} {
  slack_of m_axis_tready $check [list -from [get_ports m_axis_tready]]
  net_slews
  exit 0
}
slack_of load $check [list -through [get_pins spare_3_11_nor2_0/A] -to [get_pins $flop/D]]
slack_of bit_62 $check [list -through [get_pins spare_3_11_nor2_0/B] -to [get_pins $flop/D]]
slack_of parity_feedback $check [list -through [get_pins spare_3_11_xor2_0/A] -to [get_pins $flop/D]]
slack_of parity_port $check [list -from [get_pins $flop/CLK] -to [get_ports {m_axis_tdata[61]}]]
slack_of m_axis_tready $check [list -from [get_ports m_axis_tready]]
net_slews
} message]} {
  fail $message
}
