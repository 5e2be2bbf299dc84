# Setup, slew and capacitance repair on the routed database by sizing alone

# Functional timing
# test_mode and scan_en are held low here, as sign-off's functional mode holds them. Left free, they make
# test_mode's recovery path into the packer's reset pins the worst path, and no mode of sign-off times it.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Drive strengths of each function
set drives [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if { [$master getType] != "CORE" || ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> function strength] } {
      continue
    }
    set usable [expr { ![info exists ::route_masters] || [dict exists $::route_masters $name] }]
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set usable 0
      }
    }
    if { $usable } {
      dict lappend drives $function [list $strength $master]
    }
  }
}

proc larger_master { inst } {
  global drives
  set name [[$inst getMaster] getName]
  if { ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> function strength] || ![dict exists $drives $function] } {
    return "NULL"
  }
  set best "NULL"
  foreach entry [lsort -integer -index 0 [dict get $drives $function]] {
    if { [lindex $entry 0] > $strength } {
      set best [lindex $entry 1]
      break
    }
  }
  return $best
}

proc setup_slack {} {
  return [expr { 1e9 * [sta::worst_slack_scene slow max] }]
}

# Setup at ss
# The resizer only sizes up cells on the failing paths. A new net would have no parasitics until the route, so
# it must make none. Its margin also covers the gap between the stage's extraction and sign-off's, 0.113 ns
# at the switch's clock gate on the full run's route.
set sized_before [dict create]
foreach inst [$block getInsts] {
  dict set sized_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]
set setup_start [setup_slack]
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap
if { [llength [$block getInsts]] != $cells_before } {
  error "route_eco: the setup repair added cells, so their nets would have no parasitics"
}
set setup_sized 0
foreach inst [$block getInsts] {
  if { [dict get $sized_before [$inst getName]] ne [[$inst getMaster] getName] } {
    incr setup_sized
  }
}
puts [format "route_eco: setup sizing, %d cells upsized, setup %.3f to %.3f ns at ss (functional)" $setup_sized \
  $setup_start [setup_slack]]

# Slew and capacitance at ss
# Sign-off's extraction reads slower than the stage's (114 pins over the slew limit at ss on the full run's
# route, against 85 here), so every pin over the limit less the margin is taken. The checker is asked with
# the design's limit lowered to that target for the purpose, and the SDC's limit is then put back. Each
# net's driver is upsized one drive at a time until the net's worst slew meets the target, and a step is
# taken back when it leaves the net no faster, takes an input of the driver over the limit, or costs setup
# below the margin.
set sdc [open $::route_repair_sdc]
if { ![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} [read $sdc] -> slew_limit] } {
  error "route_eco: no design slew limit in $::route_repair_sdc"
}
close $sdc
set slew_target [expr { $slew_limit * (1 - $::env(ROUTE_ECO_SLEW_MARGIN) / 100.0) }]

proc limit_pins { slew } {
  set_max_transition $slew [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set_max_transition $::slew_limit [current_design]
  set pins {}
  set kind ""
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance)} $line -> kind] } {
      continue
    }
    if { $kind != "" && [string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A port among the pins stands for its own net
proc pin_object { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc pin_net { name } {
  set pin [get_pins -quiet $name]
  if { $pin != "" } {
    return [get_nets -of_objects $pin]
  }
  return [get_nets -quiet $name]
}

proc worst_slew { pins } {
  set worst 0.0
  foreach pin $pins {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

proc net_slew { net_name } {
  return [worst_slew [get_pins -of_objects [get_nets $net_name]]]
}

proc input_slew { inst_name } {
  return [worst_slew [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]]
}

set setup_floor [expr { min([setup_slack], $::env(ROUTE_ECO_SETUP_MARGIN)) }]
set limit_sized [dict create]
set unrepaired [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers [dict create]
  set pins [limit_pins $slew_target]
  foreach name $pins {
    set net [pin_net $name]
    if { $net == "" } {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      dict set unrepaired $name "driven from a port"
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if { [[$inst getMaster] isBlock] } {
      dict set unrepaired $name "driven by [$inst getName], a macro"
    } elseif { [$inst isDoNotTouch] || [[[sta::sta_to_db_pin $driver] getNet] getSigType] == "CLOCK" } {
      dict set unrepaired $name "on a clock net or behind a dont_touch cell ([$inst getName])"
    } else {
      dict set drivers $inst [list [get_full_name $net] [get_full_name [get_cells -of_objects $driver]]]
    }
  }

  set changed 0
  dict for {inst names} $drivers {
    lassign $names net inst_name
    set slew [net_slew $net]
    while { $slew > $slew_target } {
      set master [larger_master $inst]
      if { $master == "NULL" } {
        break
      }
      set old [$inst getMaster]
      set input [input_slew $inst_name]
      $inst swapMaster $master
      set now [net_slew $net]
      set input_now [input_slew $inst_name]
      if { $now >= $slew || ($input_now > $slew_limit && $input_now > $input) || [setup_slack] < $setup_floor } {
        $inst swapMaster $old
        break
      }
      set slew $now
      dict set limit_sized $inst_name 1
      incr changed
    }
  }
  puts [format "route_eco: slew round %d, %d pins over %.3f ns or the capacitance limit, %d drivers, %d steps up" $round \
    [llength $pins] $slew_target [dict size $drivers] $changed]
  if { $changed == 0 } {
    break
  }
}

set left [limit_pins $slew_target]
set over 0
foreach name $left {
  set reason "largest drive reached or no gain"
  if { [dict exists $unrepaired $name] } {
    set reason [dict get $unrepaired $name]
  }
  set slew [get_property [pin_object $name] slew_max]
  if { $slew > $slew_limit } {
    incr over
  }
  puts [format "route_eco: %s left at %.3f ns (%s)" $name $slew $reason]
}
puts [format "route_eco: slew sizing, %d cells upsized, %d pins left over %.3f ns and %d over %.3f ns, setup %.3f ns at ss\
  (functional)" [dict size $limit_sized] [llength $left] $slew_target $over $slew_limit [setup_slack]]

unset_case_analysis [get_ports {test_mode scan_en}]
