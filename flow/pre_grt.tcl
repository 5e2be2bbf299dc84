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

# met4 beside the turned SRAMs
# A turned SRAM's met4 pins cross its side edges as stubs of 1.06 x 0.38 um, across met4's direction. The
# detailed router reached them by vertical met4 wires on the edge, each overlapping its pin by a sliver:
# on A4 394 NS Metal markers (m4.1 in the kit's deck) and over a hundred met4 spacing errors on those edges
# stayed through every round. A 1 um met4 blockage outside each such edge leaves the via from met3.
set block [ord::get_db_block]
set met4 [[[ord::get_db] getTech] findLayer met4]
set strip [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    set on_met4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] == $met4 } {
          set on_met4 1
        }
      }
    }
    set pin [$iterm getBBox]
    if { $on_met4 && [$pin xMin] == [$box xMin] } {
      dict set sides west [list [expr { [$box xMin] - $strip }] [$box xMin]]
    }
    if { $on_met4 && [$pin xMax] == [$box xMax] } {
      dict set sides east [list [$box xMax] [expr { [$box xMax] + $strip }]]
    }
  }
  dict for {side span} $sides {
    lassign $span x1 x2
    set present 0
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if { [$area getTechLayer] == $met4 && [$area xMin] == $x1 && [$area xMax] == $x2 && [$area yMin] == [$box yMin] } {
        set present 1
      }
    }
    if { !$present } {
      odb::dbObstruction_create $block $met4 $x1 [$box yMin] $x2 [$box yMax]
      puts "pre_grt: met4 blockage on the $side edge of [$inst getName]"
    }
  }
}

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
if { [llength [$block getRegions]] > 0 && [info commands ::dpl_detailed_placement] == "" } {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement { args } {
    source $::env(FLOW_DIR)/regroup.tcl
    return [uplevel 1 [list ::dpl_detailed_placement {*}$args]]
  }
}

