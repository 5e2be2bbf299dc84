# After the global route: antenna repair and guides for the detailed router
# On M7_25 the repair after the detailed route never ran, since it waits for a clean route, and signoff found
# 629 nets over the antenna ratio. The repair now runs here first, on the global route's wires, with 30% of the
# ratio held back for the detailed route's changes; post_drt.tcl repairs what is left on a clean route. Diodes
# that the legalizer cannot place beside an SRAM pin (DPL-0036) are legalized with a wider reach.
set violations [check_antennas]
puts "post_grt: check_antennas returned $violations before the repair"
if { $violations > 0 } {
  if { [catch { repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion } message] } {
    puts "post_grt: antenna repair stopped ($message), legalizing its diodes with a wider reach"
    detailed_placement -max_displacement {2000 400}
    global_route -start_incremental
    global_route -end_incremental
  }
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match *diode* [[$inst getMaster] getName]] } {
      incr diodes
    }
  }
  puts "post_grt: $diodes diodes, check_antennas returns [check_antennas] after the repair"

}
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
