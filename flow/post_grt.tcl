# Antenna repair after the global route
# The repair places its diodes with the legalizer's default reach, and next to the SRAMs' pins some of them
# find no site within it (DPL-0036 for 27 diodes of the first full pass), which stops the repair. Those
# diodes are then legalized with a wider reach, and the nets that moved are routed again.
set repair_failed [catch { repair_antennas -iterations 5 } message]
if { $repair_failed } {
  puts "antenna: repair stopped ($message), legalizing its diodes with a wider reach"
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -allow_congestion
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
