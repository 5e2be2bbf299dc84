# Pin sides of rap: ingest west, host east, register port, test and the core clock and reset south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Free spans of a core edge: the edge less the macros flush with it, each widened by its 14 um strip
proc free_spans { block edge } {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr { 14 * $dbu }]
  if { $edge == "left" || $edge == "right" } {
    set spans [list [list [$core yMin] [$core yMax]]]
  } else {
    set spans [list [list [$core xMin] [$core xMax]]]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      left { set flush [expr { [$box xMin] - [$core xMin] < $dbu }] }
      right { set flush [expr { [$core xMax] - [$box xMax] < $dbu }] }
      bottom { set flush [expr { [$box yMin] - [$core yMin] < $dbu }] }
      top { set flush [expr { [$core yMax] - [$box yMax] < $dbu }] }
    }
    if { !$flush } {
      continue
    }
    if { $edge == "left" || $edge == "right" } {
      set cut [list [expr { [$box yMin] - $strip }] [expr { [$box yMax] + $strip }]]
    } else {
      set cut [list [expr { [$box xMin] - $strip }] [expr { [$box xMax] + $strip }]]
    }
    set remaining {}
    foreach span $spans {
      lassign $span lo hi
      if { [lindex $cut 0] > $lo } {
        lappend remaining [list $lo [expr { min($hi, [lindex $cut 0]) }]]
      }
      if { [lindex $cut 1] < $hi } {
        lappend remaining [list [expr { max($lo, [lindex $cut 1]) }] $hi]
      }
    }
    set spans {}
    foreach span $remaining {
      if { [lindex $span 1] > [lindex $span 0] } {
        lappend spans $span
      }
    }
  }
  return $spans
}

# Widest free span of an edge, as a place_pins region
proc edge_region { block edge } {
  set dbu [$block getDbUnitsPerMicron]
  set best {}
  foreach span [free_spans $block $edge] {
    if { $best == {} || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0] } {
      set best $span
    }
  }
  if { $best == {} } {
    utl::error FLW 10 "no free span on the $edge edge"
  }
  return [format "%s:%.2f-%.2f" $edge [expr { double([lindex $best 0]) / $dbu }] [expr { double([lindex $best 1]) / $dbu }]]
}

# Ports by name pattern
set groups {
  ingest {ing*}
  host {host_*}
  register {reg_*}
  test {test_mode scan_en scan_in* scan_out*}
  core_clock {clk rst_n}
}
set names {}
foreach bterm [$block getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  set found {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $group
        break
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 11 "port $name matches [llength $found] pin groups"
  }
  dict lappend names [lindex $found 0] $name
}

set west [edge_region $block left]
set east [edge_region $block right]
set south [edge_region $block bottom]

# The clock and reset enter at the centre of the south edge, where the tree's root will be.
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

# In the lanes-west arrangements the register and test pins sit under the hub channel, the clock and reset at its centre, and
# each lane's ingest pins beside its own part of the west edge.
set hub_span {}
if { [lsearch {A4 A5 A6 A7 A8 A9} $::env(FLOORPLAN_ARRANGEMENT)] >= 0 } {
  set lanes_ux [$core xMin]
  set banks_lx [$core xMax]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match {g_lane*} [string map {\\ {}} [$inst getName]]] } {
      set lanes_ux [expr { max($lanes_ux, [[$inst getBBox] xMax]) }]
    } else {
      set banks_lx [expr { min($banks_lx, [[$inst getBBox] xMin]) }]
    }
  }
  set hub_span [list [expr { $lanes_ux + 30 * $dbu }] $banks_lx]

  # A7's upright lanes have no read data on their east edges. The gap beside them is narrower than the 95
  # register and test pins need at two tracks apart, so their span reaches back under the lane SRAMs to 110 um.
  if { $::env(FLOORPLAN_ARRANGEMENT) == "A7" } {
    set hub_span [list [expr { min($lanes_ux, $banks_lx - 110 * $dbu) }] $banks_lx]
  }
}
if { $hub_span != {} } {
  set best {}
  foreach span [free_spans $block bottom] {
    lassign $span lo hi
    set lo [expr { max($lo, [lindex $hub_span 0]) }]
    set hi [expr { min($hi, [lindex $hub_span 1]) }]
    if { $hi > $lo && ($best == {} || $hi - $lo > [lindex $best 1] - [lindex $best 0]) } {
      set best [list $lo $hi]
    }
  }
  if { $best == {} } {
    utl::error FLW 12 "no free span of the south edge under the hub"
  }
  set south [format "bottom:%.2f-%.2f" [expr { double([lindex $best 0]) / $dbu }] [expr { double([lindex $best 1]) / $dbu }]]
  set centre [expr { ([lindex $best 0] + [lindex $best 1]) / 2.0 / $dbu }]
}
set centre_region [format "bottom:%.2f-%.2f" [expr { $centre - 10 }] [expr { $centre + 10 }]]

puts "pins: ingest $west, host $east, register and test $south, clock and reset $centre_region"
proc lane_sram_box { block lane } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "g_lane\\\[$lane\\\]*" [string map {\\ {}} [$inst getName]]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 13 "no SRAM of lane $lane"
}

# Lanes 0 and 1 take the outer parts of the west edge beside their SRAMs, lanes 2 and 3 the band between,
# through which their buses reach the east column.
if { $hub_span != {} } {
  set band_ly [expr { double([[lane_sram_box $block 1] yMax]) / $dbu }]
  set band_uy [expr { double([[lane_sram_box $block 0] yMin]) / $dbu }]
  set band_middle [expr { ($band_ly + $band_uy) / 2.0 }]
  set spans [dict create \
    0 [list $band_uy [expr { double([$core yMax]) / $dbu }]] \
    1 [list [expr { double([$core yMin]) / $dbu }] $band_ly] \
    2 [list $band_middle $band_uy] \
    3 [list $band_ly $band_middle]]

  # In A7 the SRAMs of lanes 0 and 1 stand at the west edge, so all the pins share the band's part of it:
  # lanes 0 and 1 the outer quarters, lanes 2 and 3 the middle.
  if { $::env(FLOORPLAN_ARRANGEMENT) == "A7" } {
    set quarter [expr { ($band_uy - $band_ly) / 4.0 }]
    set spans [dict create \
      0 [list [expr { $band_uy - $quarter }] $band_uy] \
      2 [list $band_middle [expr { $band_uy - $quarter }]] \
      3 [list [expr { $band_ly + $quarter }] $band_middle] \
      1 [list $band_ly [expr { $band_ly + $quarter }]]]
  }
  dict for {lane span} $spans {
    set region [format "left:%.2f-%.2f" {*}$span]
    puts "pins: lane $lane ingest $region"
    set_io_pin_constraint -pin_names [lsearch -all -inline -glob [dict get $names ingest] "ing${lane}_*"] -region $region
  }
} else {
  set_io_pin_constraint -pin_names [dict get $names ingest] -region $west
}
set_io_pin_constraint -pin_names [dict get $names host] -region $east
set_io_pin_constraint -pin_names [dict get $names register] -region $south
set_io_pin_constraint -pin_names [dict get $names test] -region $south
set_io_pin_constraint -pin_names [dict get $names core_clock] -region $centre_region
