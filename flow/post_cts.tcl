# Clock tree completion and timing repair after the tree, with port budgets that follow it

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Nets below a net through the tree's buffers and inverters, and the ones among them that clock flops
proc tree_nets { net } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {__clk(buf|inv)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc clock_leaves { net } {
  set leaves {}
  foreach current [tree_nets $net] {
    foreach iterm [$current getITerms] {
      if { [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]] } {
        lappend leaves $current
        break
      }
    }
  }
  return $leaves
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival { iterm } {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $value] } {
    utl::error FLW 40 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# A clock buffer between a net and one of its loads, placed at the load, or at the net's driver for a macro
proc buffer_load { iterm name } {
  set block [$iterm getBlock]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set driver_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set place_at [$iterm getInst]
  foreach term [$driver_net getITerms] {
    if { [$term isOutputSignal] } {
      set place_at [$term getInst]
    }
  }
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    set place_at [$iterm getInst]
  }
  set box [$place_at getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Flops whose data comes from a pin, through at most six levels of logic
proc capture_flops { iterm } {
  set found {}
  set frontier [list $iterm]
  for { set depth 0 } { $depth < 6 && [llength $frontier] } { incr depth } {
    set next {}
    foreach driver $frontier {
      set net [$driver getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        set clock [$inst findITerm CLK]
        if { [regexp {__s?e?df} [[$inst getMaster] getName]] } {
          lappend found $clock
        } elseif { ![[$inst getMaster] isBlock] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend next $output
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

estimate_parasitics -placement

# Clock port buffer
# The tree builder starts the tree at the middle of its sinks, so the port drove the wire from the pin
# to the root buffers through the input driver that the specification gives it (0.75 ns at the slow
# corner, with a 1 ns slew). A buffer at the pin takes that wire.
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set pin_y [expr { [[$block getCoreArea] yMin] / double($dbu) + 5 }]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$clock_port getNet] getName] \
  -location [list $pin_x $pin_y] -buffer_name clkbuf_port -net_name clk_port
global_connect
estimate_parasitics -placement

# SRAM clock pins
# A write port's clock joins the nearest leaf of the branch that its net now feeds. A read port's clock
# joins the latest leaf of its read registers, behind buffers until its early arrival comes at least 0.3 ns
# after their late ones at the slow corner. Both corners are loaded here, so the early arrival is taken
# from the late one with the SDC's clock network derates (0.95 and 1.05). The read data is held only until the macro's next edge, so the macro must be
# clocked after the registers that take it.
set read_margin 0.3
set early_late [expr { 0.95 / 1.05 }]
set read_ports {}
set read_margins [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin iterm net_name
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  set registers {}
  if { $port == 1 } {
    foreach data [$macro getITerms] {
      if { [string match dout1* [[$data getMTerm] getName]] } {
        set registers [concat $registers [capture_flops $data]]
      }
    }
  }
  if { [llength $registers] == 0 } {
    set best "NULL"
    set best_distance 0
    lassign [$iterm getAvgXY] found x y
    foreach leaf [clock_leaves [$block findNet $net_name]] {
      foreach term [$leaf getITerms] {
        if { [$term isOutputSignal] } {
          set box [[$term getInst] getBBox]
          set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
          if { $best == "NULL" || $distance < $best_distance } {
            set best $leaf
            set best_distance $distance
          }
        }
      }
    }
    if { $best == "NULL" } {
      set best [$block findNet $net_name]
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.0f um from its driver" [$macro getName] [[$iterm getMTerm] getName] \
      [$best getName] [expr { $best_distance / double($dbu) }]]
    continue
  }

  set latest -1e9
  set latest_net "NULL"
  foreach register $registers {
    set arrival [pin_arrival $register]
    if { $arrival > $latest } {
      set latest $arrival
      set latest_net [$register getNet]
    }
  }
  $iterm connect $latest_net
  buffer_load $iterm "clkbuf_read_[incr ::read_buffer_count]"
  lappend read_ports [list $iterm $registers]
}

for { set round 0 } { $round < 8 } { incr round } {
  detailed_placement
  estimate_parasitics -placement
  set added 0
  foreach entry $read_ports {
    lassign $entry iterm registers
    set latest -1e9
    foreach register $registers {
      set latest [expr { max($latest, [pin_arrival $register]) }]
    }
    set margin [expr { [pin_arrival $iterm] * $early_late - $latest }]
    dict set read_margins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $margin
    if { $margin < $read_margin } {
      buffer_load $iterm "clkbuf_read_[incr ::read_buffer_count]"
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
}
dict for {pin margin} $read_margins {
  puts [format "cts: %s %.3f ns after its read registers" $pin $margin]
}
global_connect
detailed_placement

# The SDC reads clock_tree_built to give port delays against the built tree's mean arrival, so it is
# read again here before repair. SDC_FILE is unset by this stage, so the flow passes its own RAP_SDC.
set ::clock_tree_built 1
read_sdc $::env(RAP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
