# ============================================================================
# pin_groups.tcl
# Pin regions by name pattern along the die's edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Each entry is EDGE:FROM:TO:PATTERN[,PATTERN...], with FROM and TO the
# fractions of the edge from its south or west end.
set placed_names {}
foreach entry $::env(PIN_GROUPS) {
  lassign [split $entry :] edge from to patterns
  if {$edge in {left right}} {
    set low  [expr {[$die yMin] / double($dbu)}]
    set span [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  } elseif {$edge in {top bottom}} {
    set low  [expr {[$die xMin] / double($dbu)}]
    set span [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  } else {
    utl::error FLW 9131 "PIN_GROUPS: unknown edge $edge in $entry"
  }

  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed_names} {
      continue
    }
    foreach pattern [split $patterns ,] {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 9132 "PIN_GROUPS: $patterns matches no port"
  }
  lappend placed_names {*}$names

  set start [format %.2f [expr {$low + $from * $span}]]
  set end   [format %.2f [expr {$low + $to * $span}]]
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
  utl::info FLW 9133 "pins $patterns: [llength $names] on $edge from $start to $end um"
}

# Ports left out of every group would be placed anywhere.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_names} {
    utl::error FLW 9134 "PIN_GROUPS: port [$bterm getName] is in no group"
  }
}
