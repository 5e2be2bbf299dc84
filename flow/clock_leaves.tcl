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

set over [slow_clock_pins $leaf_slew_limit]
set over_leaves [lsort -unique [lmap iterm $over { $iterm getNet }]]
lassign [split_leaves $over_leaves [to_dbu 150] route_eco_clock] leaf_cells leaf_nets
lappend new_cells {*}$leaf_cells
foreach net $leaf_nets {
  dict set changed_nets [$net getName] $net
}
puts [format "route_eco: %d register clock pins over %.3f ns at ss on %d leaves, %d clock buffers added" \
  [llength $over] $leaf_slew_limit [llength $over_leaves] [llength $leaf_cells]]
