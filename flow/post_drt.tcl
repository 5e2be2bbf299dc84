# After the detailed route: antenna repair, then the routed database's clock, timing and hold repairs
# Antenna repair: up to three rounds of diodes where a net breaks the ratio, legalized with a wider reach where
# the legalizer's default finds no site beside an SRAM pin (DPL-0036), then the router again on what moved. On a
# route stopped before its end the wires are still moving, so the repair waits for a closed route.
#
# The repairs (ROUTE_ECO = 1, flow/route_repairs.tcl) run here, in the route's own session, and their nets are
# routed in place. Routed in a session of their own, on the database read back from disk, the router stopped on
# wires that it read as not orthogonal (DRT-1010), and with those nets routed again too it routed the whole die
# afresh; the held routes that replaced that left 27 violations on M9_25, whose own route was clean. In this
# session the antenna rounds' diodes have always routed clean (run record Routing trials).
#
# ORFS sources this file inside a procedure, so what the repairs share is defined at the top level.

proc ::route_violations {} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $violations
}

proc ::route_again {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Antenna rounds
# On M9n_25 three rounds took the route's 117 antenna nets to 9, and the route after the third left 2 SRAM
# address inputs over the ratio (a met3 side-area ratio of 19,339 against 9,407 with the diodes given). Rounds
# after the first therefore repair with 10% of the ratio held back, so that a net gets its diodes in one round.
proc ::antenna_rounds { label rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set violations [check_antennas]
    puts "antenna: $label round $round, check_antennas returned $violations"
    if { $violations == 0 } {
      return 0
    }
    # The repair's own incremental global route marks its guides congested where the global route overflowed, and
    # the detailed router then refuses them (DRT-0352 on the 27% outline, in the first round after the repairs)
    set margin [expr { $round == 1 ? 0 : 10 }]
    if { [catch { repair_antennas -ratio_margin $margin -allow_congestion } message] } {
      puts "antenna: repair stopped ($message), legalizing its diodes with a wider reach"
      detailed_placement -max_displacement {2000 400}
    }
    route_again
  }
  set violations [check_antennas]
  puts "antenna: $label, check_antennas returns $violations after $rounds rounds"
  return $violations
}

set violations [route_violations]
puts "antenna: the route ended with $violations violations"
if { $::env(ROUTE_CLOSED) == 0 } {
  puts "antenna: the route was stopped after round $::env(DETAILED_ROUTE_END_ITERATION), so no repair"
} elseif { $violations > 0 } {
  puts "antenna: the route did not end clean, so no repair"
} else {
  antenna_rounds "route" 5
  # The clean route before its repairs, kept for a rerun of the repairs alone should they fail
  write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
  if { [route_violations] > 0 } {
    puts "route_repairs: the antenna rounds left [route_violations] router violations, so no repairs"
  } elseif { [env_var_equals ROUTE_ECO 1] } {
    uplevel #0 [list source $::env(FLOW_DIR)/route_repairs.tcl]
  } else {
    puts "route_repairs: off (ROUTE_ECO = 0)"
  }
}
