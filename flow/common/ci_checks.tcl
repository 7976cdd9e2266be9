# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set failures 0
proc ci_result {name passed detail} {
  upvar failures failures
  if {$passed} {
    puts "CI PASS  $name: $detail"
  } else {
    puts "CI FAIL  $name: $detail"
    incr failures
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Warnings while the SDC is read (an object that matches nothing) are
# counted by the caller from this session's log.
if {$::env(CHECK_MODE) ne "flow"} {
  set ::sdc_mode $::env(CHECK_MODE)
}
puts "CI SDC BEGIN"
source $::env(BLOCK_SDC_FILE)
puts "CI SDC END"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set clean [check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock \
  -loops -generated_clocks]
ci_result "check_setup ($::env(CHECK_MODE))" $clean \
  [expr {$clean ? "no unclocked register, unconstrained endpoint or loop" : "see the warnings above"}]

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
ci_result "macro placement" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros legal"}]

# ============================================================================
# Supplies
# ============================================================================

set open_pins 0
set first_open ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$first_open eq ""} {
        set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
ci_result "supply pins connected" [expr {$open_pins == 0}] \
  [expr {$open_pins ? "$open_pins open, first $first_open" : "every cell's supply pins on a net"}]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set connected [expr {![catch {check_power_grid -net $name -floorplanning} message]}]
  ci_result "grid $name" $connected [expr {$connected ? "all shapes connected to its pins" : $message}]
}

if {$failures > 0} {
  error "$failures CI checks failed"
}
