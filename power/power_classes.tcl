# Standard-cell power of one window by class of instance and by clock group, sourced by window_power.tcl

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Registers
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] {}
}

# Clock network
# Walk down from each clock port and label every cell with the root gate or free-running branch above it. The
# walk stops at register clock pins and at the SRAM macros.
set clock_cells [dict create]
set pending {}
foreach {port group} {clk trunk reg_clk reg_clk} {
  set net [$block findNet $port]
  if { $net eq "NULL" } {
    fail "no net $port"
  }
  lappend pending $net $group
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net group]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set name [get_full_name [sta::find_instance [$inst getName]]]
    if { [dict exists $registers $name] } {
      dict set registers $name $group
      continue
    }
    if { [dict exists $clock_cells $name] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set cell_group $group
    if { [string match *lclkp* $master] } {
      regsub {\.u_cell(_clone\d+)?$} $name {} cell_group
    } elseif { [string match clock_free_* $name] } {
      regsub {_\d+$} $name {} cell_group
    }
    dict set clock_cells $name [list $cell_group $master]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet] $cell_group
      }
    }
  }
}

proc clock_class { name group master } {
  if { $group eq "reg_clk" } {
    return reg_clk_tree
  }
  if { [string match *lclkp* $master] } {
    return gates
  }
  if { [regexp {^clock_(read|write)_\d+$} $name] } {
    return sram_leaves
  }
  if { [string match clkload* $name] } {
    return dummy_loads
  }
  if { [string match *dly* $master] || [string match *_delay_* $name] } {
    return tree_delays
  }
  if { $group eq "trunk" } {
    return trunk
  }
  if { [string match clock_free_* $group] } {
    return free_branches
  }
  return gated_trees
}

# Registers are split by the tree that they hang on, not by pin. The tool gives no power by pin, and it takes
# a register clock pin's activity from the clock whatever set_power_activity says there.
proc register_class { group } {
  if { $group eq "reg_clk" } {
    return registers_reg_clk
  }
  if { $group eq "trunk" || [string match clock_free_* $group] } {
    return registers_free
  }
  return registers_gated
}

# Pins by instance, for the annotation of each class
array set pins_of {}
array set unannotated_of {}
array set unannotated_pins {}
foreach {pin origin} $pin_origins {
  set owner [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  incr pins_of($owner)
  if { $origin ni {vcd clock} } {
    incr unannotated_of($owner)
    lappend unannotated_pins($owner) "$pin ($origin)"
  }
}

# Power by class
set classes {trunk gates gated_trees free_branches tree_delays dummy_loads sram_leaves reg_clk_tree
  registers_gated registers_free registers_reg_clk read_capture hold logic physical}
foreach class $classes {
  set power($class) {0.0 0.0 0.0 0.0}
  set count($class) 0
  set class_pins($class) 0
  set class_unannotated($class) 0
}
array set class_examples {}
set group_cells [dict create]
set register_groups [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  set name [get_full_name $cell]
  if { [dict exists $clock_cells $name] } {
    lassign [dict get $clock_cells $name] group master
    set class [clock_class $name $group $master]
    dict lappend group_cells $group $cell
  } elseif { [dict exists $registers $name] } {
    set group [dict get $registers $name]
    if { $group eq "" } {
      fail "register $name is on no clock net from clk or reg_clk"
    }
    set class [register_class $group]
    dict lappend register_groups $group $cell
  } elseif { [string match read_capture_delay* $name] } {
    set class read_capture
  } elseif { [string match hold* $name] } {
    set class hold
  } elseif { ![info exists pins_of($name)] } {
    set class physical
  } else {
    set class logic
  }
  set power($class) [lmap sum $power($class) value [sta::instance_power $cell $scene] { expr { $sum + $value } }]
  incr count($class)
  if { [info exists pins_of($name)] } {
    incr class_pins($class) $pins_of($name)
  }
  if { [info exists unannotated_of($name)] } {
    incr class_unannotated($class) $unannotated_of($name)
    foreach entry $unannotated_pins($name) {
      if { [llength [lappend class_examples($class) "$entry [get_property $cell ref_name]"]] > 20 } {
        set class_examples($class) [lrange $class_examples($class) 0 19]
      }
    }
  }
}

foreach class $classes {
  if { $count($class) == 0 } {
    fail "no instance in class $class"
  }
  if { $class ne "physical" && $class_pins($class) - $class_unannotated($class) < $annotation_bar * $class_pins($class) } {
    if { [info exists class_examples($class)] } {
      foreach example $class_examples($class) {
        puts "unannotated $class: $example"
      }
    }
    fail "class $class has $class_unannotated($class) of $class_pins($class) pins without activity"
  }
}
set classed [expr { $count(registers_gated) + $count(registers_free) + $count(registers_reg_clk) }]
if { [dict size $registers] != $classed } {
  fail "[dict size $registers] registers, but $classed classed as registers"
}

set summed 0.0
foreach class $classes {
  set summed [expr { $summed + [lindex $power($class) 3] }]
}
if { abs($summed - [lindex $cells 3]) > 1e-4 * [lindex $cells 3] } {
  fail "classes sum to $summed W, standard cells to [lindex $cells 3] W"
}

# Clock groups: the cells of each tree and the registers on it
proc summed_power { instances } {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $instances {
    set sum [lmap total $sum value [sta::instance_power $cell [sta::cmd_scene]] { expr { $total + $value } }]
  }
  return $sum
}
set groups {}
foreach group [lsort -unique [concat [dict keys $group_cells] [dict keys $register_groups]]] {
  set tree [expr { [dict exists $group_cells $group] ? [dict get $group_cells $group] : {} }]
  set on_tree [expr { [dict exists $register_groups $group] ? [dict get $register_groups $group] : {} }]
  lappend groups [list $group [llength $tree] [lindex [summed_power $tree] 3] [llength $on_tree] \
    [lindex [summed_power $on_tree] 3]]
}

set class_rows {}
foreach class $classes {
  lappend class_rows [list $class $count($class) {*}$power($class)]
}
puts [format "%s: %d clock cells %.3f mW, %d registers %.3f mW, %d clock groups" $::env(POWER_WINDOW) \
  [dict size $clock_cells] [expr { 1e3 * [lindex [summed_power [concat {*}[dict values $group_cells]]] 3] }] \
  [dict size $registers] [expr { 1e3 * ([lindex $power(registers_gated) 3] + [lindex $power(registers_free) 3] + \
  [lindex $power(registers_reg_clk) 3]) }] [llength $groups]]
