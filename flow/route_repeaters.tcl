# Repeaters on the nets that sizing leaves over the slew target
#
# On M9n_25 sign-off read 239 pins over 0.75 ns at ss outside the SRAM pins, on 15 nets. Most are wires of 0.5 to
# 1 mm from a placement repair buffer or an input port to one far register or SRAM pin, with that pin's antenna
# diodes beside it: net17533's far end read 0.853 ns at ss where its buf_12 read 0.096 ns at its own output,
# with 0.210 pF of wire against 0.059 pF of pins. No drive helps a wire's own resistance, so such a net gets a
# repeater halfway along the way from its driver to its farthest pin, and both halves are routed in place with
# the other changed nets. The repeater takes every load, the diodes too, so the driver's half ends at the
# repeater's input, where the antenna rounds after the route add what that half needs. Sourced by
# route_repairs.tcl after route_sizing.tcl, whose procedures and slew target it uses.

set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set repeater_clearance [expr { round(10 * [$block getDbUnitsPerMicron]) }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $repeater_clearance }] [expr { [$box yMin] - $repeater_clearance }] \
      [expr { [$box xMax] + $repeater_clearance }] [expr { [$box yMax] + $repeater_clearance }]]
  }
}

proc over_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The point at a share of the way along one of the two L-shaped ways, clear of the macros, the middle first
proc repeater_point { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr { $x2 - $x1 }]
  set dy [expr { $y2 - $y1 }]
  set length [expr { abs($dx) + abs($dy) }]
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
    set along [expr { $share * $length }]
    foreach order {xy yx} {
      set first [expr { $order == "xy" ? abs($dx) : abs($dy) }]
      if { $along <= $first } {
        set step $along
        set rest 0
      } else {
        set step $first
        set rest [expr { $along - $first }]
      }
      if { $order == "xy" } {
        set x [expr { round($x1 + ($dx < 0 ? -$step : $step)) }]
        set y [expr { round($y1 + ($dy < 0 ? -$rest : $rest)) }]
      } else {
        set y [expr { round($y1 + ($dy < 0 ? -$step : $step)) }]
        set x [expr { round($x1 + ($dx < 0 ? -$rest : $rest)) }]
      }
      if { ![over_macro $x $y] } {
        return [list $x $y]
      }
    }
  }
  return {}
}

set_case_analysis 0 [get_ports {test_mode scan_en}]
set repeater_nets [dict create]
foreach name [limit_pins $slew_target] {
  set net [pin_net $name]
  if { $net == "" } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { $db_net != "NULL" && [$db_net getSigType] == "SIGNAL" } {
    dict set repeater_nets [$db_net getName] $db_net
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

set repeaters {}
dict for {net_name net} $repeater_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set ports [$net getBTerms]
  if { [llength $driver] == 1 && [llength $ports] == 0 } {
    set inst [[lindex $driver 0] getInst]
    if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
      puts "route_eco: $net_name left without a repeater (driven by [$inst getName])"
      continue
    }
    set from [box_centre [[lindex $driver 0] getBBox]]
  } elseif { [llength $driver] == 0 && [llength $ports] == 1 && [[lindex $ports 0] getIoType] == "INPUT" } {
    set from [box_centre [[lindex [[lindex $ports 0] getBPins] 0] getBBox]]
  } else {
    puts "route_eco: $net_name left without a repeater ([llength $driver] drivers, [llength $ports] ports)"
    continue
  }

  # The farthest load that is not a diode
  set far {}
  set far_length -1
  foreach iterm $loads {
    if { [string match *diode* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x y
    set length [expr { abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) }]
    if { $length > $far_length } {
      set far [list $x $y]
      set far_length $length
    }
  }
  set point [expr { [llength $far] ? [repeater_point $from $far] : {} }]
  if { [llength $point] == 0 } {
    puts "route_eco: $net_name left without a repeater (no place clear of the macros)"
    continue
  }

  set name "route_eco_repeater_[llength $repeaters]"
  set cell [odb::dbInst_create $block $repeater_master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out_net
  $cell setLocation [lindex $point 0] [lindex $point 1]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  lappend repeaters $cell
  dict set changed_nets $net_name $net
  dict set changed_nets [$out_net getName] $out_net
  puts [format "route_eco: %s gets %s at %.1f, %.1f um, %.0f um from its driver to its farthest pin, %d loads moved" \
    $net_name $name [expr { [lindex $point 0] / 1000.0 }] [expr { [lindex $point 1] / 1000.0 }] \
    [expr { $far_length / 1000.0 }] [llength $loads]]
}
puts "route_eco: [llength $repeaters] repeaters on [dict size $repeater_nets] nets over [format %.3f $slew_target] ns at ss"
