# Global-route capacity of met1 to met4
# Set here rather than at the floorplan, since the placer reads the adjustments too and would inflate cells.
# met1 and met2 keep 65% and 75% of their tracks. At 55% and 65% the lanes-west route at 30% overflowed by
# 3,162 to 3,972, much of it through the SRAMs, where the detailed route of such a run still had 84% of its
# violations after six rounds. With these figures the overflow was 1,125, mostly in the channels.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock nets at default width and spacing
# With the route congested, the router gives up the tree's non-default rules three nets at a time, each
# time after a full set of rip-up rounds, which tripled the trial's route time. The trial routes the clock
# nets like the others from the start.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# Incremental routes that may end congested
# After the route the stock stage recovers power and routes the changed nets again without
# -allow_congestion, and on a congested trial route that stops the stage (GRT-0116) before it writes
# its database. The incremental calls get the flag too.
if { [info commands ::grt_global_route] == "" } {
  rename ::global_route ::grt_global_route
  proc ::global_route { args } {
    if { [lsearch $args -end_incremental] >= 0 && [lsearch $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::grt_global_route {*}$args]]
  }
}

# Fences: legalization after the route's repairs puts new cells into the nearest fence first
set block [ord::get_db_block]
if { [llength [$block getRegions]] > 0 && [info commands ::dpl_detailed_placement] == "" } {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement { args } {
    source $::env(FLOW_DIR)/regroup.tcl
    return [uplevel 1 [list ::dpl_detailed_placement {*}$args]]
  }
}

