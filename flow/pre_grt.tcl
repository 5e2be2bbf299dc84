# Global-route capacity of met1 to met4
# Set here rather than at the floorplan, since the placer reads the adjustments too and would inflate cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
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
