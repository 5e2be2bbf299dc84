# CI gate on a placed database: unconstrained endpoints, SDC names that match nothing, illegal macros,
# unconnected supplies. Every failure is printed, and the exit status is the number of failed checks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set failures 0
proc fail { message } {
  upvar 1 failures failures
  puts "CI FAIL: $message"
  incr failures
}

# SDC as the flow reads it. OpenSTA warns and goes on where a name matches nothing, so its messages are
# caught and any such warning fails.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING STA-\d+} $line] && [regexp {not found|no valid objects|matches nothing} $line] } {
    fail "SDC: $line"
  }
}
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
estimate_parasitics -placement

# Timing setup
# check_setup returns 1 when it finds nothing, and prints a warning for each kind of problem.
utl::teeStringBegin
set setup_clean [check_setup -verbose]
set setup_log [utl::teeStringEnd]
if { !$setup_clean } {
  fail "check_setup found problems"
}
foreach line [split $setup_log "\n"] {
  if { [regexp -nocase {warning|unconstrained|no clock|loop} $line] } {
    fail "check_setup: $line"
  }
}
utl::teeStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 20
set paths_log [utl::teeStringEnd]
set unconstrained [regexp -all -line {\(unconstrained\)} $paths_log]
if { $unconstrained } {
  fail "$unconstrained unconstrained paths in report_checks"
}

# Macros: inside the core, on the manufacturing grid, fixed, and overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# Supplies: every net of its kind passes check_power_grid, and every macro supply pin is on it
foreach net [$block getNets] {
  if { [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } message] } {
    fail "supply [$net getName]: $message"
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

if { $failures } {
  puts "CI checks: $failures failed"
  exit $failures
}
puts "CI checks: all passed"
