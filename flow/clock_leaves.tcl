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

# Late clock pass, on the extraction of the routed repairs
# The split above acts only on registers that stand more than 150 um from their leaf's buffer, and only on the
# route before the repairs. On the ingest change's route (rel16) two registers of the link port stayed at 151.53 ps
# of clock slew at tt, over sign-off's 150, and a spare flop of the packer's cluster came last of all register
# clock pins at 3.509 ns of insertion at ss, over the clock check's 3.5. The bound of 180 ps at ss above allows a
# ratio of 1.2 from tt to ss, which a leaf whose slew is mostly wire does not reach, so this pass holds register
# clock pins to 170 ps at ss (a ratio down to 1.13). Each leaf with a register clock pin over that, or later than
# 3.43 ns at ss (0.07 ns inside the check's limit), has its distant registers split off as above; a leaf with none
# to split gets its buffer one size larger, and one that is already a clkbuf_16 has its registers split in two by
# place, the half farther from the buffer on a buffer of its own. Leaves driven by a clock gate stay as they are.
set late_leaf_slew 0.170
set late_leaf_arrival 3.43
proc late_clock_leaves { slew_bound arrival_bound } {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL" } {
      continue
    }
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      set arrival 0.0
    }
    if { $slew > $slew_bound || $arrival > $arrival_bound } {
      set name [[$iterm getNet] getName]
      lassign [expr { [dict exists $leaves $name] ? [dict get $leaves $name] : {0 0 0} }] pins worst_slew worst_arrival
      dict set leaves $name [list [incr pins] [expr { max($worst_slew, $slew) }] [expr { max($worst_arrival, $arrival) }]]
    }
  }
  return $leaves
}
proc late_clock_pass { slew_bound arrival_bound } {
  upvar 1 new_cells new_cells changed_nets changed_nets
  set block [ord::get_db_block]
  set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16}
  set leaves [late_clock_leaves $slew_bound $arrival_bound]
  set buffered {}
  dict for {name figures} $leaves {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    lassign $figures pins slew arrival
    set master [expr { $driver == "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
    puts [format "route_eco: late clock leaf %s (%s), %d register clock pins, worst %.3f ns slew, %.3f ns arrival at ss" \
      $name [string map {sky130_fd_sc_hd__ {}} $master] $pins $slew $arrival]
    if { [lsearch -exact $sizes $master] >= 0 } {
      lappend buffered $net
    }
  }
  lassign [split_leaves $buffered [to_dbu 150] route_eco_late_clock] cells nets
  set split [dict create]
  foreach net $nets {
    dict set changed_nets [$net getName] $net
    dict set split [$net getName] 1
  }
  lappend new_cells {*}$cells
  set resized 0
  set halved 0
  foreach net $buffered {
    if { [dict exists $split [$net getName]] } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set size [lsearch -exact $sizes $master]
    if { $size < [llength $sizes] - 1 && [dict exists $::route_masters [lindex $sizes [expr { $size + 1 }]]] } {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $size + 1 }]]]
      dict set changed_nets [$net getName] $net
      puts "route_eco: late clock leaf [$net getName], [$driver getName] from [string map {sky130_fd_sc_hd__ {}} $master]\
        to [string map {sky130_fd_sc_hd__ {}} [lindex $sizes [expr { $size + 1 }]]]"
      incr resized
      continue
    }
    # Already the largest: the half of its registers farther from the buffer on a buffer of its own
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] < 2 } {
      puts "route_eco: late clock leaf [$net getName] has [llength $sinks] register and is left as it is"
      continue
    }
    lassign [split_pins $sinks [expr { ([llength $sinks] + 1) / 2 }] 1e12] near far
    if { [distance_to $driver $far] < [distance_to $driver $near] } {
      lassign [list $near $far] far near
    }
    lassign [centroid $far] x y
    set core [$block getCoreArea]
    lassign [free_point $x $y [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [to_dbu 10]] x y
    set index [llength $cells]
    while { [$block findInst route_eco_late_half_$index] != "NULL" } {
      incr index
    }
    set cell [clock_cell route_eco_late_half_$index $master $x $y [input_net $driver] $far]
    lappend cells $cell
    lappend new_cells $cell
    dict set changed_nets [$net getName] $net
    dict set changed_nets [[input_net $driver] getName] [input_net $driver]
    puts "route_eco: late clock leaf [$net getName], [llength $far] of [llength $sinks] registers on [$cell getName]"
    incr halved
  }
  puts [format "route_eco: late clock pass, %d leaves with a register clock pin over %.3f ns of slew or %.3f ns of\
    arrival at ss: %d clock buffers added by distance, %d leaf buffers upsized, %d leaves halved" [dict size $leaves] \
    $slew_bound $arrival_bound [expr { [llength $cells] - $halved }] $resized $halved]
  return [dict size $leaves]
}

# Mean distance from a cell to a group of pins, in database units
proc distance_to { inst iterms } {
  lassign [$inst getLocation] x0 y0
  set sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum [expr { abs($x - $x0) + abs($y - $y0) }]
  }
  return [expr { $sum / max(1, [llength $iterms]) }]
}
