# Global route of the clock trunk's nets alone, on the grid of the global-route stage
#
# Run by post_grt.tcl in an OpenROAD process of its own, since the global router keeps the list of nets that
# set_nets_to_route gives it for every later call in a session. It reads TRUNK_DB, routes the nets named in
# TRUNK_NETS with every other net left out, and writes each net's guides to TRUNK_GUIDES, one a line:
#   net layer via_layer x1 y1 x2 y2 congested connected_to_term
# and each net's route length to the log.

read_db $::env(TRUNK_DB)
source $::env(FLOW_DIR)/pre_grt.tcl
set block [ord::get_db_block]
set names $::env(TRUNK_NETS)
set_nets_to_route $names
global_route -congestion_iterations 15 -allow_congestion
set out [open $::env(TRUNK_GUIDES) w]
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 44 "trunk_route: no net $name"
  }
  set guides [$net getGuides]
  if { [llength $guides] == 0 } {
    utl::error FLW 45 "trunk_route: no guides for $name"
  }
  foreach guide $guides {
    set box [$guide getBox]
    puts $out [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
  }
  report_wire_length -net $name -global_route
}
close $out
