# ============================================================================
# scan_swap.tcl
# Replace plain flops by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_master [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain_name scan_name
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    utl::error FLW 9101 "scan master $scan_name not found"
  }
  dict set scan_master $plain_name $master
}

set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_term eq "NULL"} {
  utl::error FLW 9102 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_term connect $enable_net
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![dict exists $scan_master $plain_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]

  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block [dict get $scan_master $plain_name] $name]
  odb::dbInst_destroy $inst

  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Leftovers
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm $::env(SCAN_ENABLE_PIN)] eq "NULL"} {
    incr plain_left
  }
}

utl::info FLW 9103 "scan swap: $swapped flops replaced, $plain_left sequential cells left without scan"
