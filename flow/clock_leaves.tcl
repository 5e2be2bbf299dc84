# Clock leaves with a register clock pin over the slew limit, split on the routed database

source $::env(FLOW_DIR)/clock_procs.tcl

# Bound at ss
# signoff holds every register clock pin to 150 ps at tt, and we aim at 130 ps. Only ss and ff are loaded
# here. The kit's clock buffers give 1.46 to 1.97 times their tt output transition at ss for equal load and
# input slew, while the wire's part of a pin's slew does not grow with the corner. We take 1.4, so the bound
# is 180 ps at ss.
set leaf_slew_limit 0.180

proc slow_clock_pins { limit } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > $limit } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Register clock pins on a net between the tree's levels
# The tree builder may hang a register on a net that also drives leaf buffers. On the first route of release 1.5
# u_bank_switch.pair_done[3] hung on a level of bank 0's write-clock tree with eight clkbuf_16 inputs and a dummy
# load, at 0.311 ns of slew at ss (206.88 ps at tt, against sign-off's 150 ps) and 0.3 ns ahead of the other
# registers. Such a pin moves to the output of the nearest leaf buffer below that net.
set moved_pins 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL" } {
    continue
  }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x0 y0
  set best "NULL"
  set best_distance -1
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if { ![$sink isInputSignal] || ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $x0) + abs($y - $y0) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    continue
  }
  set leaf_net [[$best findITerm X] getNet]
  $iterm disconnect
  $iterm connect $leaf_net
  dict set changed_nets [$net getName] $net
  dict set changed_nets [$leaf_net getName] $leaf_net
  puts [format "route_eco: %s moved from %s to the leaf %s, %.0f um away" [[$iterm getInst] getName] [$net getName] \
    [$leaf_net getName] [to_um $best_distance]]
  incr moved_pins
}
puts "route_eco: $moved_pins register clock pins moved from nets between the tree's levels to leaves"

set over [slow_clock_pins $leaf_slew_limit]
set over_leaves [lsort -unique [lmap iterm $over { $iterm getNet }]]
lassign [split_leaves $over_leaves [to_dbu 150] route_eco_clock] leaf_cells leaf_nets
lappend new_cells {*}$leaf_cells
foreach net $leaf_nets {
  dict set changed_nets [$net getName] $net
}
puts [format "route_eco: %d register clock pins over %.3f ns at ss on %d leaves, %d clock buffers added" \
  [llength $over] $leaf_slew_limit [llength $over_leaves] [llength $leaf_cells]]
