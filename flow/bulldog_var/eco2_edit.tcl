# ============================================================================
# eco2_edit.tcl
# Frame-parity connections on the top's spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 6_0_eco2_input.odb 6_0_eco2_input.sdc

set block [ord::get_db_block]

proc fail {message} {
  puts "\[ERROR FLW-9401\] eco2_edit: $message"
  exit 1
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_of {inst_name pin_name} {
  set iterm [[inst_of $inst_name] findITerm $pin_name]
  if {$iterm == "NULL"} { fail "no pin $inst_name/$pin_name" }
  return $iterm
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Every net of the buffer tree that a net belongs to, from its root down
proc buffer_tree {net} {
  set driver [driver_of $net]
  while {$driver != "" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  set tree {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend tree $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $tree
}

# Net of a tree with a pin nearest a place, among the nets that can take
# one more load within the library's fanout limit of 8
proc nearest_net {tree place} {
  set best ""
  set best_distance 1e9
  foreach net $tree {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 8} continue
    foreach iterm [$net getITerms] {
      set d [distance [pin_center $iterm] $place]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best == ""} { fail "no net of the tree can take another load" }
  return [list $best $best_distance]
}

# ============================================================================
# Cells and nets of the change
# ============================================================================

# The only spare flop on clk_fab is the clk_fab group's, so the group that
# holds it gives the gates too. Its clock gate stays idle: the parity flop
# drives a port and captures m_axis_tready through the load, so it is a
# port register and keeps its leaf of the ungated tree. The load enters
# the data path by the nor2: the parity toggles by the xor2 when the load
# and bit 62 of the FIFO word are both on. The group's mux2 cannot serve,
# because an unchanged net's Metal2 wire covers its output pin.
set group    spare_3_11
set flop     ${group}_flop_0
set toggle   ${group}_xor2_0
set enable   ${group}_nor2_0
set clock_net [[pin_of $flop CLK] getNet]
if {![string match "*clk_fab*" [$clock_net getName]]} {
  fail "$flop is clocked by [$clock_net getName], not by clk_fab"
}

# The m_axis register's bit 62 takes its D from an o21ai that holds Q
# while A1 is high and passes A2 inverted while A1 is low. A1 is the load
# inverted, and A2 is bit 62 of the FIFO word at the read address,
# inverted. Any net of A1's buffer tree carries the same signal; the one
# nearest the nor2 is taken.
set bit62_register {u_fifo/m_axis_tdata\[62\]$_DFFE_PN0P_}
set bit62_driver [driver_of [[pin_of $bit62_register D] getNet]]
if {$bit62_driver == "" || [[[$bit62_driver getInst] getMaster] getName] ne "sg13g2_o21ai_1"} {
  fail "the D of $bit62_register is not driven by an o21ai"
}
set word62_net [[[$bit62_driver getInst] findITerm A2] getNet]
set hold_tree [buffer_tree [[[$bit62_driver getInst] findITerm A1] getNet]]
lassign [nearest_net $hold_tree [pin_center [pin_of $enable A]]] hold_net hold_distance

# The m_axis register's reset after the test_mode multiplexer: the net of
# its buffer tree nearest the parity flop, so that the reset branch is
# short.
set reset_tree [buffer_tree [[pin_of $bit62_register RESET_B] getNet]]
lassign [nearest_net $reset_tree [pin_center [pin_of $flop RESET_B]]] reset_net reset_distance

# Port m_axis_tdata[61] keeps its output buffer, whose input moves from the
# unused bit 61 of the m_axis register to the parity flop.
set port_net [$block findNet {m_axis_tdata[61]}]
if {$port_net == "NULL"} { fail "no net m_axis_tdata\[61\]" }
set port_driver [driver_of $port_net]
if {$port_driver == ""} { fail "m_axis_tdata\[61\] has no driver" }
set port_buffer [[$port_driver getInst] getName]
set parity_net [[pin_of $flop Q] getNet]

# ============================================================================
# Connections
# ============================================================================

# Each entry: instance, pin, net it must leave, net it joins
set toggle_net [odb::dbNet_create $block u_fifo/frame_parity_toggle]
set next_net   [odb::dbNet_create $block u_fifo/frame_parity_next]
set tie_data   [[pin_of $flop D] getNet]
set tie_reset  [[pin_of $flop RESET_B] getNet]
set tie_enable [[pin_of $enable A] getNet]
set old_port   [[pin_of $port_buffer A] getNet]

set plan [list \
  [list $flop         D       $tie_data   $next_net] \
  [list $flop         RESET_B $tie_reset  $reset_net] \
  [list $toggle       A       $tie_data   $parity_net] \
  [list $toggle       B       $tie_data   $toggle_net] \
  [list $toggle       X       ""          $next_net] \
  [list $enable       A       $tie_enable $hold_net] \
  [list $enable       B       $tie_enable $word62_net] \
  [list $enable       Y       ""          $toggle_net] \
  [list $port_buffer  A       $old_port   $parity_net]]

# Spare cells and their tie nets are dont_touch, which also refuses a
# change of connection. The flag comes off for the edit and goes back on
# every object that had it.
set touched {}
foreach entry $plan {
  lassign $entry inst_name pin_name from to
  foreach object [list [inst_of $inst_name] $from $to] {
    if {$object != "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
}

set changed [dict create]
set report [open $::env(REPORTS_DIR)/eco2_edit.rpt w]
puts $report "# frame-parity connections, written by eco2_edit.tcl"
puts $report [format "%-28s %-8s %-32s %-32s" instance pin from to]
foreach entry $plan {
  lassign $entry inst_name pin_name from to
  set iterm [pin_of $inst_name $pin_name]
  set now [$iterm getNet]
  set now_name [expr {$now == "NULL" ? "" : [$now getName]}]
  set from_name [expr {$from == "" ? "" : [$from getName]}]
  if {$now_name ne $from_name} {
    fail "$inst_name/$pin_name is on '$now_name', the plan expects '$from_name'"
  }
  if {$now != "NULL"} {
    $iterm disconnect
    dict set changed $now_name 1
  }
  $iterm connect $to
  dict set changed [$to getName] 1
  puts $report [format "%-28s %-8s %-32s %-32s" $inst_name $pin_name $from_name [$to getName]]
}

foreach object $touched { $object setDoNotTouch 1 }

puts $report ""
puts $report "# cells used"
foreach inst_name [list $flop $toggle $enable $port_buffer] {
  set inst [inst_of $inst_name]
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %-18s %8.2f %8.2f %s" $inst_name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getPlacementStatus]]
}
puts $report ""
puts $report [format "inverted load tap: %s, %.1f um from %s/A" [$hold_net getName] $hold_distance $enable]
puts $report "inverted bit 62 tap: [$word62_net getName]"
puts $report [format "reset tap: %s, %.1f um from %s/RESET_B" [$reset_net getName] $reset_distance $flop]
puts $report "clock: [$clock_net getName]"
close $report

# ============================================================================
# Changed nets and output
# ============================================================================

set names [lsort [dict keys $changed]]
set list_file [open $::env(RESULTS_DIR)/eco2_changed_nets.txt w]
foreach name $names { puts $list_file $name }
close $list_file
puts "eco2_edit: [llength $plan] connections, [llength $names] changed nets: $names"

foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}

write_db $::env(RESULTS_DIR)/6_0_eco2_edit.odb
write_def $::env(RESULTS_DIR)/6_0_eco2_edit.def
