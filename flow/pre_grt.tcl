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

# Routing obstructions over the SRAMs
# The SRAMs' LEFs block met1 and met2 whole but met3 and met4 only in stripes (61 and 143 rectangles),
# so the global router takes the gaps between the stripes as capacity. On the first lanes-west route at
# 30%, 2,289 of its 3,969 overflowing grid cells lay inside a macro, up to 170 um from its edge, and the
# detailed route then left wires touching the macros' inner met1 (774 lane and 355 bank markers at
# sign-off). Each SRAM gets obstructions on met3 and met4 over all but a 2 um ring at its edge, where
# its pins (1.06 um deep) are reached, so that signal wires go round the macros through the channels.
set sram_ring [expr { 2 * [$block getDbUnitsPerMicron] }]
set tech [[ord::get_db] getTech]
set sram_obstructions 0
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {met3 met4} {
    set rect [list $layer_name [expr { [$box xMin] + $sram_ring }] [expr { [$box yMin] + $sram_ring }] \
      [expr { [$box xMax] - $sram_ring }] [expr { [$box yMax] - $sram_ring }]]
    # A database that has them already (an ECO on the routed block) keeps its own
    if { [lsearch -exact $existing $rect] >= 0 } {
      continue
    }
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[lrange $rect 1 end]
    incr sram_obstructions
  }
}
puts "pre_grt: $sram_obstructions routing obstructions over the SRAMs"
