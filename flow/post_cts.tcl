# Clock tree completion and timing repair after the tree, with port budgets that follow it

source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set block [ord::get_db_block]

estimate_parasitics -placement

# Distant leaf registers
# Every group of registers more than 150 um from its leaf's buffer gets a buffer of its own before the trees are
# mapped and balanced. Such leaves broke the clock-pin slew limit once globally routed.
set leaves {}
foreach entry $::clock_tap_nets {
  lassign $entry tap tap_buffer
  foreach iterm [[output_net $tap_buffer] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend leaves {*}[tree_leaves [clock_output [$iterm getInst]]]
    }
  }
}
set split_cells [lindex [split_leaves $leaves [to_dbu 150] clock_split] 0]
puts "clock: [llength $split_cells] buffers for distant leaf registers"
estimate_parasitics -placement

# Local trees
# A tree's head is its root gate or free-running branch buffer. Each net of a tree is mapped to its head, and
# each head to its group: the gate that a clone stands for, or the unit whose free-running registers a branch
# clocks.
set heads {}
set head_of [dict create]
set group_of [dict create]
foreach entry $::clock_tap_nets {
  lassign $entry tap tap_buffer
  foreach iterm [[output_net $tap_buffer] getITerms] {
    if { [$iterm isInputSignal] } {
      set head [$iterm getInst]
      lappend heads $head
      dict set group_of $head [dict get $::clock_groups [$head getName]]
      foreach net [tree_nets [clock_output $head]] {
        dict set head_of [$net getName] $head
      }
    }
  }
}

# The group that the RTL gives a macro's clock pin
proc pin_group { iterm net_name } {
  upvar head_of head_of group_of group_of
  if { [dict exists $head_of $net_name] } {
    return [dict get $group_of [dict get $head_of $net_name]]
  }
  return clock_free_[tap_of [[$iterm getInst] getName]]
}

# Read registers
# The flops that take an SRAM's read data must be on the tree that the RTL gives the read port's clock.
set read_ports {}
foreach pin $::sram_clock_pins {
  lassign $pin iterm net_name
  if { [string index [[$iterm getMTerm] getName] end] != 1 } {
    continue
  }
  set macro [$iterm getInst]
  set registers {}
  foreach data [$macro getITerms] {
    if { [string match dout1* [[$data getMTerm] getName]] } {
      set registers [concat $registers [capture_flops $data]]
    }
  }
  set registers [lsort -unique $registers]
  if { [llength $registers] == 0 } {
    utl::error FLW 43 "no read register behind [$macro getName]"
  }
  set expected [pin_group $iterm $net_name]
  foreach register $registers {
    set register_net [[$register getNet] getName]
    if { ![dict exists $head_of $register_net] || [dict get $group_of [dict get $head_of $register_net]] != $expected } {
      utl::error FLW 44 "[[$register getInst] getName] reads [$macro getName] on another tree than its read clock"
    }
  }
  lappend read_ports [list $iterm $registers]
}

# SRAM clocks
# Each port's clock joins the nearest leaf of its user's trees, the writer's for port 0 and the reader's for
# port 1, or a leaf of its own where every leaf is far, as some banks' are from the switch. Such a leaf is a
# clkbuf_16 beside the nearest of those trees' heads that drives the wire to the pin, so the head sees one
# more input, and delay cells ahead of it bring the pin to the other registers. The link table's user is the
# free-running link port.
set near [to_dbu 150]
set own_leaves {}
set macro_leaves {}
foreach pin $::sram_clock_pins {
  lassign $pin iterm net_name
  set macro [$iterm getInst]
  set group [pin_group $iterm $net_name]
  set best "NULL"
  set best_distance 0
  set head "NULL"
  set head_distance 0
  foreach candidate $heads {
    if { [dict get $group_of $candidate] != $group } {
      continue
    }
    set candidate_distance [distance [clock_input $candidate] $iterm]
    if { $head == "NULL" || $candidate_distance < $head_distance } {
      set head $candidate
      set head_distance $candidate_distance
    }
    foreach leaf [tree_leaves [clock_output $candidate]] {
      if { [lsearch $own_leaves [$leaf getName]] >= 0 } {
        continue
      }
      foreach term [$leaf getITerms] {
        if { [$term isOutputSignal] } {
          set leaf_distance [distance $term $iterm]
          if { $best == "NULL" || $leaf_distance < $best_distance } {
            set best $leaf
            set best_distance $leaf_distance
          }
        }
      }
    }
  }
  if { $best != "NULL" && $best_distance <= $near } {
    $iterm connect $best
    puts [format "clock: %s/%s on leaf %s, %.0f um away" [$macro getName] [[$iterm getMTerm] getName] [$best getName] \
      [to_um $best_distance]]
    continue
  }
  lassign [$head getLocation] x y
  set name [expr { [string index [[$iterm getMTerm] getName] end] == 0 ? "clock_write" : "clock_read" }]
  set leaf [clock_cell ${name}_[incr ::clock_leaf_count] sky130_fd_sc_hd__clkbuf_16 $x $y [clock_output $head] [list $iterm]]
  lappend own_leaves [[output_net $leaf] getName]
  lappend macro_leaves [list $leaf $iterm]

  # Repeaters toward the pin
  # The pin can stand 500 to 1,000 um from the head, round its macro, and such a wire gave up to 1.2 ns of slew
  # at ss at the pin. A clkbuf_8 every 350 um along the line to the pin keeps each stretch short.
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set stretches [expr { int(ceil(double(abs($pin_x - $x) + abs($pin_y - $y)) / [to_dbu 350])) }]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [expr { [$core xMax] - [to_dbu 10] }] [expr { [$core yMax] - [to_dbu 10] }]]
  for { set step 1 } { $step < $stretches } { incr step } {
    set along [expr { double($step) / $stretches }]
    lassign [free_point [expr { round($x + ($pin_x - $x) * $along) }] [expr { round($y + ($pin_y - $y) * $along) }] \
      $core_box [to_dbu 5]] repeater_x repeater_y
    set repeater [clock_cell ${name}_[incr ::clock_leaf_count] sky130_fd_sc_hd__clkbuf_8 $repeater_x $repeater_y \
      [$iterm getNet] [list $iterm]]
    lappend own_leaves [[output_net $repeater] getName]
  }
  puts [format "clock: %s/%s on a leaf of its own, the nearest leaf of its tree being %.0f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [to_um $best_distance]]
}
global_connect
estimate_parasitics -placement

# Trees balanced
# Every tree's registers are brought up to the latest tree's at the slow corner by delay cells ahead of the
# tree's head, which keeps a gate as late as its tree allows and so gives its enable the most time. No tree
# is taken past the latest by more than 0.03 ns, so one can end up to 0.13 ns short of it.
proc ordinary_sinks { head own_leaves } {
  set sinks {}
  foreach net [tree_nets [clock_output $head]] {
    if { [lsearch $own_leaves [$net getName]] >= 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [is_sink $iterm] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
set tree_sinks [dict create]
set target -1e9
foreach head $heads {
  set sinks [ordinary_sinks $head $own_leaves]
  dict set tree_sinks $head $sinks
  lassign [arrival_range $sinks] early late
  set target [expr { max($target, $late) }]
  puts [format "clock: tree %-45s %4d pins %.3f to %.3f ns" [$head getName] [llength $sinks] $early $late]
}

set jobs {}
foreach head $heads {
  set sinks [dict get $tree_sinks $head]
  if { [lindex [arrival_range $sinks] 1] < $target } {
    lappend jobs [list $head $sinks $target]
  }
}
# SRAM clocks on leaves of their own come just under the latest registers too.
foreach entry $macro_leaves {
  lassign $entry leaf iterm
  lappend jobs [list $leaf [list $iterm] $target]
}
set ahead [delay_to $jobs 0.03 clock_head]
global_connect
estimate_parasitics -placement
foreach head $heads {
  set cells [expr { [dict exists $ahead $head] ? [llength [dict get $ahead $head]] : 0 }]
  lassign [arrival_range [dict get $tree_sinks $head]] early late
  puts [format "clock: tree %-45s %d delay cells ahead, now %.3f to %.3f ns" [$head getName] $cells $early $late]
}
foreach entry $macro_leaves {
  lassign $entry leaf iterm
  puts [format "clock: %s/%s %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [late_arrival $iterm]]
}

# Read capture
# The read data is held only until the macro's next edge, and that edge's loss of it must reach each read
# register through the data path no earlier than the register's own edge plus its hold (0.1 ns), with early
# arrivals at the macro against late ones at the registers, at every corner. Where the data path is too short,
# delay cells go in front of the register's data pin, chosen by their fast-corner delay. A shortfall at the slow
# corner is scaled to the fast corner by 0.38, the ratio of the cells' delays. The cells are kept from the
# repair that follows.
set read_hold 0.1
set read_spare 0.03
for { set round 0 } { $round < 4 } { incr round } {
  set added 0
  foreach entry $read_ports {
    lassign $entry iterm registers
    set needs [dict create]
    foreach scene [sta::scenes] {
      set scale [expr { $scene == "fast" ? 1.0 : 0.38 }]
      dict for {register found} [read_margins $iterm $registers $read_hold $scene] {
        lassign $found data_pin margin
        set need [expr { ($read_spare - $margin) * $scale }]
        if { ![dict exists $needs $data_pin] || $need > [dict get $needs $data_pin] } {
          dict set needs $data_pin $need
        }
      }
    }
    dict for {data_pin need} $needs {
      if { $need > 0 } {
        incr added [llength [add_data_delay $data_pin $need read_capture_delay]]
      }
    }
  }
  puts "clock: read capture round $round, $added delay cells on read data"
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}
foreach entry $read_ports {
  lassign $entry iterm registers
  set margins {}
  foreach scene [sta::scenes] {
    set worst 1e9
    dict for {register found} [read_margins $iterm $registers $read_hold $scene] {
      set worst [expr { min($worst, [lindex $found 1]) }]
    }
    lappend margins $scene [format %.3f $worst]
  }
  lassign [arrival_range $registers] early late
  puts [format "clock: %s/%s %.3f ns, read registers %.3f to %.3f ns, read capture margin %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [late_arrival $iterm] $early $late $margins]
}
source $::env(FLOW_DIR)/sram_inputs.tcl
global_connect
detailed_placement

# Timing repair
# The SDC reads clock_tree_built to give port delays against the built tree's mean arrival, so it is
# read again here before repair. SDC_FILE is unset by this stage, so the flow passes its own RAP_FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(RAP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gate enables
# A gate and its clones stand at taps up to a millimetre apart and share one enable and one test enable, whose
# drivers were sized at placement for a single gate. Those nets and two levels of logic ahead of them are
# buffered here with half of the slew and capacitance limits held back, because the global route made such
# nets 2.2 to 2.6 times the placement estimate.
set enables [enable_nets 3]
set added [repair_nets $enables -slew_margin 50 -cap_margin 50]
puts "clock: $added cells added on [llength $enables] enable nets"
estimate_parasitics -placement

# The enables' paths cross the die from the lanes to the hub and the spine, and the global route made the
# switch's 0.8 ns slower than this estimate. The repair therefore holds every gate enable to the period less
# 0.8 ns, by a max delay that is taken out again once the repair is done.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ *__sdlclkp_*"] -filter "name == GATE"]
set_max_delay [expr { [get_property [get_clocks clk] period] - 0.8 }] -to $gate_enables

source $::env(FLOW_DIR)/repair_modes.tcl
repair_timing_helper
unset_path_exceptions -to $gate_enables
detailed_placement
check_placement -verbose
