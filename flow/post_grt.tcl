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

# Clock trunk routed first
# The trunk's nets compete for met3 with every signal across the lane band, and the global router's rip-up
# rounds sent them round the congestion: on W27d the east arm's third driver reached its tap, 1,241 um along
# the spine, by 3,167 um of wire down to the core's south edge, along it and up the east edge, and signoff read
# 0.968 ns of slew at the tap at ss and its 480 registers 0.19 ns later than the rest. The same grid, routed
# with the trunk's nets alone, gives each the straight route along the spine (1,249 um for that net). Those
# guides replace the full route's for the trunk's nets; the detailed router then fits the few extra wires
# where the band is full. The routes of the full run stay in the session for its parasitic estimates.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk {}
foreach net [$block getNets] {
  if { [regexp {^clock_(pin|west_[0-9]+|east_[0-9]+)_net$} [$net getName]] } {
    lappend trunk [$net getName]
  }
}
if { [llength $trunk] == 0 } {
  utl::error FLW 46 "post_grt: no clock trunk nets"
}
set trunk_db $::env(RESULTS_DIR)/5_1_grt_trunk.odb
set trunk_guides $::env(RESULTS_DIR)/5_1_grt_trunk.guides
write_db $trunk_db
exec env TRUNK_DB=$trunk_db TRUNK_NETS=$trunk TRUNK_GUIDES=$trunk_guides \
  $::env(OPENROAD_EXE) -no_init -exit -threads 1 $::env(FLOW_DIR)/trunk_route.tcl \
  > $::env(LOG_DIR)/5_1_grt_trunk.log 2>@1
file delete $trunk_db
set replaced [dict create]
set guide_file [open $trunk_guides]
while { [gets $guide_file line] >= 0 } {
  if { [llength $line] != 9 } {
    utl::error FLW 47 "post_grt: unparsed line in $trunk_guides: $line"
  }
  lassign $line name layer via_layer x1 y1 x2 y2 congested to_term
  set net [$block findNet $name]
  if { ![dict exists $replaced $name] } {
    set old [llength [$net getGuides]]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    dict set replaced $name $old
  }
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
  $guide setIsConnectedToTerm $to_term
}
close $guide_file
foreach name $trunk {
  if { ![dict exists $replaced $name] } {
    utl::error FLW 48 "post_grt: no trunk guides for $name"
  }
}
set lengths [dict create]
set log [open $::env(LOG_DIR)/5_1_grt_trunk.log]
while { [gets $log line] >= 0 } {
  if { [regexp {Net (\S+) global route wire length: ([0-9.]+)um} $line -> name length] } {
    dict set lengths $name $length
  }
}
close $log
foreach name $trunk {
  report_wire_length -net $name -global_route
  puts [format "post_grt: trunk net %s, %d guides of the full route replaced by %d of the trunk's own, %s um" \
    $name [dict get $replaced $name] [llength [[$block findNet $name] getGuides]] \
    [expr { [dict exists $lengths $name] ? [dict get $lengths $name] : "?" }]]
}
