# ============================================================================
# eco_dump.tcl
# Flat netlist of a database as tab-separated lines
# ============================================================================

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master isSequential]\t[lindex [$inst getLocation] 0]\t[lindex [$inst getLocation] 1]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set dir [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$dir\t[$net getName]\t[$net getSigType]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
close $out
