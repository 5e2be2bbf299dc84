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

# Margins of the repair at the global route
# On M7_25 the extracted route was slower than the global route's estimate: 341 pins over the 0.75 ns slew
# limit at ss, mostly inputs of repair buffers on long nets, an SRAM read-data pin over its capacitance limit,
# and the switch gate's enable 0.125 ns short of the figure that the stage reported. The repair here holds
# back that much. Only this stage's repair reads these margins; placement and the tree keep config.mk's.
# The ECO scripts source this file outside the flow and repair nothing, so they go without these margins.
if { [info exists ::env(RAP_GRT_SLEW_MARGIN)] } {
  set ::env(SLEW_MARGIN) $::env(RAP_GRT_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(RAP_GRT_CAP_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(RAP_GRT_SETUP_MARGIN)
}

# Read-capture delay cells open to the slew and capacitance repair
# The tree stage keeps its read-capture delay cells from the timing repair (dont_touch). That also stopped the
# capacitance repair from buffering an SRAM's read data ahead of them (RSZ-3006 on lane 3's read data). They are
# opened for repair_design alone and held again before the timing repair. Spare cells stay held.
if { [info commands ::orfs_repair_design_helper] == "" && [info commands ::repair_design_helper] != "" } {
  rename ::repair_design_helper ::orfs_repair_design_helper
  proc ::repair_design_helper { } {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [$inst isDoNotTouch] && ![string match spare_* [$inst getName]] } {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    ::orfs_repair_design_helper
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
}

if { [info commands ::repair_timing_helper] != "" } {
  source $::env(FLOW_DIR)/repair_modes.tcl
}

# Spare flops keep their master
# They stay free of dont_touch, which would keep the tree builder away and, on the second route of release 1.5, made
# the stage's repair fail to buffer a reset net that reaches one (RSZ-3006). The repairs may size them, and the packed
# cluster then overlaps: spare_regs_flop_0 went to sdfrbp_2 there and the stage's placement check failed (DPL-0033).
# Each repair of the stage gives them their master back.
proc rap_spare_flop_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] } {
      dict set masters $inst [$inst getMaster]
    }
  }
  return $masters
}
proc rap_restore_spare_flops { masters } {
  dict for {inst master} $masters {
    if { [$inst getMaster] != $master } {
      puts "spares: [$inst getName] back from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
  }
}
foreach helper {repair_design_helper repair_timing_helper} {
  if { [info commands ::$helper] != "" && [info commands ::rap_spares_$helper] == "" } {
    rename ::$helper ::rap_spares_$helper
    proc ::$helper { args } [format {
      set masters [rap_spare_flop_masters]
      set result [::rap_spares_%s {*}$args]
      rap_restore_spare_flops $masters
      return $result
    } $helper]
  }
}

# met4 beside the turned SRAMs
# A turned SRAM's met4 pins cross its side edges as stubs of 1.06 x 0.38 um, across met4's direction. The
# detailed router reached them by vertical met4 wires along the edge, each overlapping its pin by a sliver:
# on A4 that left 390 NS Metal markers (m4.1 in the kit's deck) and over a hundred met4 spacing errors that no
# round removed. A met4 blockage 1.5 um wide outside each such edge, open beside each pin, leaves every pin a
# straight exit and the via from met3 at its end. Closed along the whole edge, the blockage caught the vias'
# met4 at the pins' ends instead. Opened 0.5 um above and below each pin (M7_25), it still left room for a
# vertical met4 wire from the pin's end and a jog along the opening: 74 NS Metal and 33 spacing markers there
# after 30 rounds. Opened 0.3 um, the via's met4 (0.33 um tall on a 0.38 um pin) and a straight 0.3 um wire
# keep the 0.3 um met4 spacing to the blockage, and a vertical wire from the pin's end does not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[[ord::get_db] getTech] findLayer met4]
set depth [expr { round(1.5 * $dbu) }]
set opening [expr { round(0.3 * $dbu) }]
set present [dict create]
foreach obstruction [$block getObstructions] {
  set area [$obstruction getBBox]
  dict set present [list [$area getTechLayer] [$area xMin] [$area yMin] [$area xMax] [$area yMax]] 1
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set edges [dict create]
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
      dict lappend edges [expr { [$box xMin] - $depth }] [list [$pin yMin] [$pin yMax]]
    }
    if { $on_met4 && [$pin xMax] == [$box xMax] } {
      dict lappend edges [$box xMax] [list [$pin yMin] [$pin yMax]]
    }
  }
  dict for {x1 pins} $edges {
    set y [$box yMin]
    set pieces 0
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_low pin_high
      set top [expr { $pin_low - $opening }]
      if { $top > $y && ![dict exists $present [list $met4 $x1 $y [expr { $x1 + $depth }] $top]] } {
        odb::dbObstruction_create $block $met4 $x1 $y [expr { $x1 + $depth }] $top
        incr pieces
      }
      set y [expr { max($y, $pin_high + $opening) }]
    }
    if { [$box yMax] > $y && ![dict exists $present [list $met4 $x1 $y [expr { $x1 + $depth }] [$box yMax]]] } {
      odb::dbObstruction_create $block $met4 $x1 $y [expr { $x1 + $depth }] [$box yMax]
      incr pieces
    }
    puts "pre_grt: [llength $pins] met4 pins on an edge of [$inst getName], $pieces blockages beside them"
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
