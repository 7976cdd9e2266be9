# ============================================================================
# antenna_ratios.tcl
# check_antennas ratios of every gate on listed nets
# ============================================================================

# ANTENNA_ODB=DB ANTENNA_NETS=LIST ANTENNA_TABLE=TSV openroad -no_init -exit scripts/antenna_ratios.tcl
#   ANTENNA_ODB    routed database, read only
#   ANTENNA_NETS   one net a line as the database names it, # starts a comment
#   ANTENNA_TABLE  output, one row per gate pin and layer; the verbose
#                  reports go beside it with the extension .rpt

# A failed run leaves no table behind.
proc fail {message} {
  if {[info exists ::table]} {
    catch {close $::table}
    file delete $::table_file
  }
  puts stderr "antenna_ratios: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
  return $::env($name)
}

proc number {text line} {
  if {![string is double -strict $text]} {
    fail "unparsed ratio '$text' in '$line'"
  }
  return $text
}

# ============================================================================
# Inputs
# ============================================================================

set database_file [setting ANTENNA_ODB]
set nets_file [setting ANTENNA_NETS]
set table_file [setting ANTENNA_TABLE]
set report_file "[file rootname $table_file].rpt"
set net_report "[file rootname $table_file].net.rpt"

foreach file [list $database_file $nets_file] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

set nets {}
set input [open $nets_file]
foreach line [split [read $input] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend nets $line
  }
}
close $input
if {[llength $nets] == 0} {
  fail "$nets_file lists no net"
}

if {[catch {read_db $database_file} message]} {
  fail "cannot read $database_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database_file holds no block"
}

# ============================================================================
# Reports
# ============================================================================

# Each Required line follows its ratio and names the rule in parentheses.
array set rule_columns {
  {Partial area ratio|Gate area}                     par
  {Cumulative area ratio|Cumulative area}            car
  {Partial area ratio|Side area}                     psr
  {Cumulative area ratio|Cumulative side area}       csr
}
set columns {par car psr csr}

set table [open $table_file w]
puts $table [join {net instance pin master layer par par_limit car car_limit psr psr_limit csr csr_limit violated} "\t"]
set combined [open $report_file w]
set rows 0

foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "net $net_name is not in $database_file"
  }

  file delete $net_report
  if {[catch {check_antennas -verbose -net $net_name -report_file $net_report} message]} {
    fail "check_antennas on $net_name: $message"
  }
  if {![file readable $net_report]} {
    fail "check_antennas wrote no report for $net_name"
  }
  set input [open $net_report]
  set text [read $input]
  close $input
  puts -nonewline $combined $text

  # Parse
  set seen_net 0
  set pin ""
  set layer ""
  set pending ""
  set layers {}
  array unset values
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      if {$seen_net || $name ne $net_name} {
        fail "report of $net_name holds net $name"
      }
      set seen_net 1
    } elseif {[regexp {^  Pin:\s+(\S+)/([^/\s]+) \((\S+)\)$} $line -> instance mterm master]} {
      if {!$seen_net} {
        fail "pin before its net in the report of $net_name: '$line'"
      }
      set pin [list $instance $mterm $master]
      if {[info exists pin_layers($pin)]} {
        fail "pin $instance/$mterm reported twice on $net_name"
      }
      set pin_layers($pin) {}
      set layer ""
    } elseif {[regexp {^    Layer: (\S+)$} $line -> layer]} {
      if {$pin eq ""} {
        fail "layer before its pin in the report of $net_name: '$line'"
      }
      lappend pin_layers($pin) $layer
    } elseif {[regexp {^      (Partial area ratio|Cumulative area ratio):\s+(\S+)$} $line -> kind ratio]} {
      if {$layer eq "" || $pending ne ""} {
        fail "ratio out of place in the report of $net_name: '$line'"
      }
      set pending [list $kind [number $ratio $line]]
    } elseif {[regexp {^      Required ratio:\s+(\S+) \(([^)]+)\)\s*(\(VIOLATED\))?\s*$} $line -> limit rule violated]} {
      if {$pending eq ""} {
        fail "limit without its ratio in the report of $net_name: '$line'"
      }
      set key "[lindex $pending 0]|$rule"
      if {![info exists rule_columns($key)]} {
        fail "unknown rule '$rule' for '[lindex $pending 0]' on $net_name"
      }
      set column $rule_columns($key)
      if {[info exists values($pin,$layer,$column)]} {
        fail "$column reported twice for [join [lrange $pin 0 1] /] on $layer"
      }
      set values($pin,$layer,$column) [list [lindex $pending 1] [number $limit $line] [expr {$violated ne ""}]]
      set pending ""
    } else {
      fail "unparsed line in the report of $net_name: '$line'"
    }
  }
  if {!$seen_net} {
    fail "report of $net_name names no net"
  }
  if {$pending ne ""} {
    fail "report of $net_name ends after a ratio without its limit"
  }

  # Rows of reported pins, then input pins the checker left out
  foreach pin [lsort [array names pin_layers]] {
    lassign $pin instance mterm master
    foreach layer $pin_layers($pin) {
      set row [list $net_name $instance $mterm $master $layer]
      set violated no
      foreach column $columns {
        if {[info exists values($pin,$layer,$column)]} {
          lassign $values($pin,$layer,$column) ratio limit flag
          lappend row $ratio $limit
          if {$flag} {
            set violated yes
          }
        } elseif {$column in {par car}} {
          fail "no $column for $instance/$mterm on $layer of $net_name"
        } else {
          lappend row - -
        }
      }
      lappend row $violated
      puts $table [join $row "\t"]
      incr rows
    }
    if {[llength $pin_layers($pin)] == 0} {
      puts $table [join [list $net_name $instance $mterm $master - - - - - - - - - no] "\t"]
      incr rows
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [[$iterm getInst] getName]
    set mterm [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {![info exists pin_layers([list $instance $mterm $master])]} {
      puts $table [join [list $net_name $instance $mterm $master unchecked - - - - - - - - no] "\t"]
      incr rows
    }
  }
  array unset pin_layers
}

# A reader tells a whole table from a cut one by this line.
puts $table "# end of table, $rows rows"
close $table
unset table
close $combined
file delete $net_report
puts "antenna_ratios: [llength $nets] nets, $rows rows in $table_file"
