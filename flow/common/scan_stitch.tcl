# ============================================================================
# scan_stitch.tcl
# Stitch scan flops into chains by placed location
# ============================================================================

namespace eval scan_stitch {
  variable block
  variable domain_of_net [dict create]
}

# ============================================================================
# Helpers
# ============================================================================

proc scan_stitch::signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend result $iterm
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Walk a clock net back through buffers, inverters and clock gates to the
# port or the cell that starts it.
proc scan_stitch::clock_domain {net} {
  variable domain_of_net
  set start $net
  if {[dict exists $domain_of_net $start]} {
    return [dict get $domain_of_net $start]
  }
  set domain ""
  for {set depth 0} {$depth < 64 && $domain eq ""} {incr depth} {
    if {$net eq "NULL"} {
      set domain "open"
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
      }
    }
    if {$domain ne ""} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set domain "net:[$net getName]"
      break
    }
    set inst   [$driver getInst]
    set inputs [signal_iterms $inst in]
    set clock  [$inst findITerm CLK]
    if {$clock ne "NULL" && [llength [signal_iterms $inst out]] == 1} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set domain "cell:[$inst getName]"
    }
  }
  dict set domain_of_net $start $domain
  return $domain
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::port_bits {name} {
  variable block
  set bits [dict create]
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      dict set bits 0 $bterm
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
      dict set bits $index $bterm
    }
  }
  return $bits
}

proc scan_stitch::is_tie {inst} {
  return [expr {[llength [signal_iterms $inst in]] == 0 && [llength [signal_iterms $inst out]] == 1}]
}

proc scan_stitch::output_is_free {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![is_tie [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc scan_stitch::input_is_free {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] == 0}]
}

proc scan_stitch::net_on {iterm name} {
  variable block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::may_end {inst} {
  foreach pattern $::env(SCAN_NO_END_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return 1
}

# Columns of equal count from west to east; each chain runs north up the
# west half of its column and back south down the east half, so that both
# of its ends lie at the south end of the block.
proc scan_stitch::order {flops chains} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set total [llength $by_x]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first  [expr {$chain * $total / $chains}]
    set next   [expr {($chain + 1) * $total / $chains}]
    set column [lrange $by_x $first [expr {$next - 1}]]
    set half   [expr {[llength $column] / 2}]
    set west   [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set east   [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set ordered [lmap entry [concat $west $east] {lindex $entry 0}]

    # Chain end
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {[may_end [lindex $ordered $index]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 9111 "scan chain $chain has no flop that may end it"
    }
    set last    [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    lappend ordered $last
    lappend result $ordered
  }
  return $result
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================

set scan_stitch::block [ord::get_db_block]
set block $scan_stitch::block

set flops_of [dict create]
foreach inst [$block getInsts] {
  set data   [$inst findITerm $::env(SCAN_DATA_PIN)]
  set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
  if {$data eq "NULL" || $enable eq "NULL" || [$data getNet] ne "NULL"} {
    continue
  }
  set domain [scan_stitch::clock_domain [[$inst findITerm CLK] getNet]]
  dict lappend flops_of $domain $inst
}

# ============================================================================
# Free chain ports
# ============================================================================

# A pair is free when its scan_in drives nothing and its scan_out is tied,
# open or undriven, so chains that the RTL already connects stay as they are.
set in_bits  [scan_stitch::port_bits $::env(SCAN_IN_PORT)]
set out_bits [scan_stitch::port_bits $::env(SCAN_OUT_PORT)]
set slots {}
foreach index [lsort -integer [dict keys $out_bits]] {
  if {![dict exists $in_bits $index]} {
    continue
  }
  set in_bterm  [dict get $in_bits $index]
  set out_bterm [dict get $out_bits $index]
  if {[scan_stitch::input_is_free $in_bterm] && [scan_stitch::output_is_free $out_bterm]} {
    lappend slots [list $index $in_bterm $out_bterm]
  }
}

# ============================================================================
# Chains per domain
# ============================================================================

# SCAN_DOMAIN_CHAINS may give clock:count pairs. Without it the free pairs
# are shared among the domains by flop count.
set max_length $::env(SCAN_MAX_LENGTH)
set chains_of [dict create]
if {[info exists ::env(SCAN_DOMAIN_CHAINS)] && $::env(SCAN_DOMAIN_CHAINS) ne ""} {
  foreach pair $::env(SCAN_DOMAIN_CHAINS) {
    lassign [split $pair :] domain count
    dict set chains_of $domain $count
  }
} else {
  set total 0
  dict for {domain flops} $flops_of {
    incr total [llength $flops]
  }
  set given 0
  set domains [dict keys $flops_of]
  foreach domain $domains {
    set share [expr {max(1, [llength [dict get $flops_of $domain]] * [llength $slots] / max(1, $total))}]
    dict set chains_of $domain $share
    incr given $share
  }

  # Rounding leftovers go to the domains with the longest chains.
  while {$given < [llength $slots] && [llength $domains] > 0} {
    set longest [lindex $domains 0]
    foreach domain $domains {
      set length  [expr {double([llength [dict get $flops_of $domain]]) / [dict get $chains_of $domain]}]
      set current [expr {double([llength [dict get $flops_of $longest]]) / [dict get $chains_of $longest]}]
      if {$length > $current} {
        set longest $domain
      }
    }
    dict incr chains_of $longest
    incr given
  }
}

set needed 0
dict for {domain flops} $flops_of {
  if {![dict exists $chains_of $domain]} {
    utl::error FLW 9112 "scan: no chains given for domain $domain"
  }
  incr needed [dict get $chains_of $domain]
}
if {$needed > [llength $slots]} {
  utl::error FLW 9113 "scan: $needed chains wanted, [llength $slots] free port pairs"
}

# ============================================================================
# Stitch
# ============================================================================

set report {}
set slot_index 0
foreach domain [lsort [dict keys $flops_of]] {
  set flops [dict get $flops_of $domain]
  foreach chain [scan_stitch::order $flops [dict get $chains_of $domain]] {
    lassign [lindex $slots $slot_index] port_index in_bterm out_bterm
    incr slot_index
    if {[llength $chain] > $max_length} {
      utl::error FLW 9114 "scan chain $port_index in $domain has [llength $chain] flops, over $max_length"
    }

    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_bterm getName]]
      $in_bterm connect $in_net
    }
    set previous_net $in_net
    set position 0
    foreach flop $chain {
      [$flop findITerm $::env(SCAN_DATA_PIN)] connect $previous_net
      set previous_net [scan_stitch::net_on [$flop findITerm Q] "scan_${port_index}_$position"]
      incr position
    }

    # The port was tied low in the RTL: drop the tie and drive the port from
    # the chain's last flop.
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    $out_bterm connect $previous_net

    lappend report [list $port_index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines [format "%-6s %-12s %7s  %s" chain domain flops "first ... last"]
foreach entry $report {
  lassign $entry port_index domain length first last
  lappend lines [format "%-6s %-12s %7d  %s ... %s" $port_index $domain $length $first $last]
}
foreach line $lines {
  puts $line
}
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
  file mkdir [file dirname $::env(SCAN_REPORT)]
  set channel [open $::env(SCAN_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
utl::info FLW 9115 "scan stitch: [llength $report] chains, [llength $slots] free port pairs"
