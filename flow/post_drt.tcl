# Antenna repair after the detailed route
# Up to three rounds: diodes where a net breaks the ratio, legalized with a wider reach where the
# legalizer's default finds no site beside an SRAM pin (DPL-0036), then the router again on what moved. On a
# route stopped before its end the wires are still moving, so the repair waits for a closed route.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "antenna: the route ended with $violations violations"
if { $::env(ROUTE_CLOSED) == 0 } {
  puts "antenna: the route was stopped after round $::env(DETAILED_ROUTE_END_ITERATION), so no repair"
} elseif { $violations > 0 } {
  puts "antenna: the route did not end clean, so no repair"
} else {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for { set round 1 } { $round <= 3 } { incr round } {
    set violations [check_antennas]
    puts "antenna: round $round, check_antennas returned $violations"
    if { $violations == 0 } {
      break
    }
    if { [catch { repair_antennas } message] } {
      puts "antenna: repair stopped ($message), legalizing its diodes with a wider reach"
      detailed_placement -max_displacement {2000 400}
    }
    detailed_route {*}$route_args
  }
}
