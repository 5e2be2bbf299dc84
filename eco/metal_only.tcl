# Metal-only revisions: the base's spare cells are rewired and every other cell, fill and held wire stays
#
# Sourced after eco_common.tcl, it replaces the procs that would change the base layers. new_cell takes an unused
# spare of the same function near the anchor instead of making a cell, and nothing is sized, moved, filled or
# removed. Only the nets whose pins change are routed, with every other net held through all passes. A marker is
# cleared by routing the revision's own nets again, and a pin over the antenna ratio gets a spare diode.

set ::metal_spares [list]
set ::metal_blocked [list]
set ::metal_uses [dict create]
set ::metal_ties [dict create]
set ::metal_last_report ""
set ::metal_lacking [list]
set ::metal_journal [list]
# The change is timed on placement estimates before its route, which leave out the detours round held wires: on
# rel15d a frozen o21ai_0 driving a spare 95 um away read 1.438 ns of slew at ss in sign-off
set ::metal_slew_limit 0.6

# Spare clusters of the base, from the placement's record
proc spare_boxes {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] spare_clusters]
  if { $property == "NULL" } {
    error "eco: the start database has no spare clusters"
  }
  return [$property getValue]
}

proc tie_net { net } {
  return [expr { $net != "NULL" && [string match spare_*_tie_*_lo [$net getName]] }]
}

# A spare is free while its outputs drive nothing and its data inputs are tied
proc spare_free { inst } {
  if { [lsearch -exact $::metal_spares $inst] >= 0 || [lsearch -exact $::metal_blocked $inst] >= 0 } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] && $net != "NULL" && $pin ni {Q} } {
      return 0
    }
    if { $pin in {D DIODE} && $net != "NULL" && ![tie_net $net] } {
      return 0
    }
  }
  return 1
}

# A spare flop's output is already on the chain, so its Q counts as free while the only load is the next scan input
proc spare_q_free { inst } {
  set q [$inst findITerm Q]
  if { $q == "NULL" || [$q getNet] == "NULL" } {
    return 1
  }
  foreach iterm [[$q getNet] getITerms] {
    if { [$iterm getInst] != $inst && [[$iterm getMTerm] getName] != "SCD" } {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest the anchor: the same cell, else the same function at another drive
proc take_spare { master } {
  regexp {^(.*)_(\d+)$} $master -> family size
  lassign $::eco_anchor x0 y0
  set best ""
  set best_rank ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    set spare_master [string range [[$inst getMaster] getName] 17 end]
    if { ![regexp {^(.*)_(\d+)$} $spare_master -> spare_family spare_size] || $spare_family != $family } {
      continue
    }
    if { ![spare_free $inst] || ([string match *df* $family] && ![spare_q_free $inst]) } {
      continue
    }
    lassign [$inst getLocation] x y
    set rank [list [expr { $spare_size != $size }] [expr { abs($x - $x0) + abs($y - $y0) }]]
    if { $best == "" || [lindex $rank 0] < [lindex $best_rank 0] \
      || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1]) } {
      set best $inst
      set best_rank $rank
    }
  }
  return $best
}

proc eco_distance_um { a b } {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# A pin leaves its tie or its old net, which is then routed again with the revision's own nets
proc rewire { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if { $old == $net } {
    return
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lappend ::metal_journal [list $iterm $old]
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    dict set ::eco_changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  if { [lsearch -exact $::eco_new_nets $net] < 0 } {
    dict set ::eco_changed_nets [$net getName] $net
  }
}

# In place of a new cell, the nearest free spare of its function. A flop keeps the clock, reset and chain that the
# base gave it. A function with no spare is recorded as lacking, and the revision then stops before its route.
proc new_cell { master name connections } {
  set spare [take_spare $master]
  if { $spare == "" } {
    lappend ::metal_lacking "$name ($master)"
    puts "eco: no free spare for $name ($master)"
    return ""
  }
  lappend ::metal_spares $spare
  lappend ::eco_cells $spare
  dict set ::metal_uses $spare [list $master $name $connections $::eco_anchor]
  set ties [list]
  foreach {pin net} $connections {
    set iterm [$spare findITerm $pin]
    if { $iterm != "NULL" && $pin ni {CLK RESET_B SCD SCE} } {
      lappend ties $pin [$iterm getNet]
    }
  }
  dict set ::metal_ties $spare $ties
  set distance [expr { $::eco_anchor == "" ? 0 : [eco_distance_um [$spare getLocation] $::eco_anchor] }]
  puts [format "eco: %s (%s) is spare %s, %.0f um from its anchor" $name $master [$spare getName] $distance]
  foreach {pin net} $connections {
    set iterm [$spare findITerm $pin]
    if { $iterm == "NULL" } {
      error "eco: [$spare getName] has no pin $pin"
    }
    if { $pin in {CLK RESET_B SCD SCE} } {
      if { [$iterm getNet] != $net } {
        puts "eco: [$spare getName] keeps its own $pin net [[$iterm getNet] getName] for [$net getName]"
      }
      continue
    }
    rewire $iterm $net
  }
  return $spare
}

# A scan input stays on the chain that the base stitched
proc move_pin { iterm net } {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    puts "eco: [[$iterm getInst] getName]/SCD stays on its chain"
    return
  }
  rewire $iterm $net
}

proc remove_fillers {} {
  puts "eco: fill stays"
}

proc place_new_cells {} {
  puts "eco: [llength $::metal_spares] spares used, none moved or sized"
}

proc remove_dead_cells {} {
  return 0
}

# Each new net and each driver that gains a load, timed at ss with every net estimated from the placement, since a
# changed net keeps its start extraction until it is routed again. Returns the outputs over the slew limit or with an
# endpoint through the change under zero slack.
proc metal_timing_failures {} {
  if { !$::eco_timed } {
    error "eco: no start parasitics, so the change cannot be timed"
  }
  source $::env(ECO_FLOW_DIR)/layer_rc.tcl
  estimate_parasitics -placement
  set failures 0
  set drivers [list]
  foreach net [concat $::eco_new_nets [dict values $::eco_changed_nets]] {
    if { [tie_net $net] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [list $iterm $net]
      }
    }
  }
  foreach item $drivers {
    lassign $item iterm net
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set verdict ok
    if { $slew > $::metal_slew_limit || $setup < 0 || $hold < 0 } {
      set verdict FAIL
      incr failures
    }
    puts [format "eco: timed %-32s from %-28s (%s) slew %.3f ns, setup %s, hold %s: %s" [$net getName] [$inst getName] \
      [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $slew $setup $hold $verdict]
  }
  return $failures
}

proc time_metal_change {} {
  set failures [metal_timing_failures]
  if { $failures > 0 } {
    puts "eco: FAILED, $failures drivers out of the limits before the route, and a metal-only revision sizes nothing"
    exit 1
  }
}

# Every pin back on the net that it had before the revision, and the revision's new nets removed, so that a script
# can try another form of its change
proc metal_undo {} {
  foreach entry [lreverse $::metal_journal] {
    lassign $entry iterm old
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    if { $old != "NULL" } {
      $iterm connect $old
    }
    $inst setDoNotTouch $held
  }
  foreach net $::eco_new_nets {
    odb::dbNet_destroy $net
  }
  set ::metal_journal [list]
  set ::metal_spares [list]
  set ::metal_uses [dict create]
  set ::metal_ties [dict create]
  set ::eco_cells [list]
  set ::eco_new_nets [list]
  set ::eco_changed_nets [dict create]
  puts "eco: the change is undone"
}

# Held routes of the revision's own nets. A marker is cleared by routing again the revision's nets that it names,
# or all of them when it names only held nets, with more rounds each pass. Held nets are never released.
proc metal_route { nets } {
  set reports $::env(ECO_REPORTS)
  set empty $reports/eco_no_cells.txt
  close [open $empty w]
  set ours [lsort -unique $nets]
  lassign [held_pass $ours 1 $empty $::env(ECO_ROUTE_ITERATIONS)] violations named routed
  set ::metal_last_report $reports/eco_route_drc_1.rpt
  set repeated 0
  if { [llength $routed] != [llength $ours] } {
    error "eco: the held route released [expr { [llength $routed] - [llength $ours] }] frozen nets"
  }
  for { set pass 2 } { $pass <= $::env(ECO_ROUTE_PASSES) && $violations > 0 } { incr pass } {
    set again [list]
    foreach name $named {
      if { [lsearch -exact $ours $name] >= 0 } {
        lappend again $name
      }
    }
    if { [llength $again] == 0 } {
      set again $ours
    }
    set rounds [expr { min(64, $::env(ECO_RETRY_ITERATIONS) * $pass) }]
    set before [list $violations [lsort $named]]
    lassign [held_pass $again $pass $empty $rounds] violations named routed
    set ::metal_last_report $reports/eco_route_drc_$pass.rpt
    # A marker that three passes in a row leave between the same nets stands against a held wire
    if { [list $violations [lsort $named]] == $before } {
      incr repeated
      if { $repeated >= 2 } {
        puts "eco: the same $violations violations after three passes, against held wires"
        break
      }
    } else {
      set repeated 0
    }
  }
  return $violations
}

# Spares whose pins stand within 1 um of a marker against a wire that is not the revision's own: the router cannot
# move the held wire, so such a spare is given up for the next nearest one of its function
proc blocked_spares { report ours } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked [list]
  if { $report == "" || ![file exists $report] } {
    return $blocked
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set sources {}
  foreach line $lines {
    if { [regexp {srcs:(.*)$} $line -> text] } {
      set sources [regexp -all -inline {net:(\S+)} $text]
      continue
    }
    if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      continue
    }
    set foreign 0
    foreach {match name} $sources {
      if { [lsearch -exact $ours $name] < 0 } {
        set foreign 1
      }
    }
    if { !$foreign } {
      continue
    }
    set margin [expr { round(1.0 * $dbu) }]
    set vx1 [expr { round($x1 * $dbu) - $margin }]
    set vy1 [expr { round($y1 * $dbu) - $margin }]
    set vx2 [expr { round($x2 * $dbu) + $margin }]
    set vy2 [expr { round($y2 * $dbu) + $margin }]
    foreach spare $::metal_spares {
      foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [lsearch -exact $ours [$net getName]] < 0 } {
          continue
        }
        set box [$iterm getBBox]
        if { [$box xMax] >= $vx1 && [$box xMin] <= $vx2 && [$box yMax] >= $vy1 && [$box yMin] <= $vy2 } {
          if { [lsearch -exact $blocked $spare] < 0 } {
            lappend blocked $spare
          }
        }
      }
    }
  }
  return $blocked
}

# A blocked spare goes back to its ties, and the cell that it stood for takes the next nearest free spare
proc swap_spare { spare } {
  lassign [dict get $::metal_uses $spare] master name connections anchor
  foreach {pin net} [dict get $::metal_ties $spare] {
    set iterm [$spare findITerm $pin]
    if { $net != "NULL" } {
      rewire $iterm $net
      continue
    }
    # An output was open
    set old [$iterm getNet]
    if { $old != "NULL" } {
      set held [$spare isDoNotTouch]
      $spare setDoNotTouch 0
      $old setDoNotTouch 0
      dict set ::eco_changed_nets [$old getName] $old
      $iterm disconnect
      $spare setDoNotTouch $held
    }
  }
  lappend ::metal_blocked $spare
  set index [lsearch -exact $::metal_spares $spare]
  set ::metal_spares [lreplace $::metal_spares $index $index]
  set index [lsearch -exact $::eco_cells $spare]
  set ::eco_cells [lreplace $::eco_cells $index $index]
  puts "eco: spare [$spare getName] given up for $name: a held wire stands at its pins"
  set ::eco_anchor $anchor
  return [new_cell $master $name $connections]
}

# Spare diodes on the revision's pins over the antenna ratio, up to three rounds
proc metal_antennas { nets } {
  set reports $::env(ECO_REPORTS)
  set block [ord::get_db_block]
  for { set round 1 } { $round <= 4 } { incr round } {
    check_antennas -report_file $reports/eco_antenna_$round.rpt
    set file [open $reports/eco_antenna_$round.rpt]
    set net ""
    set violated [dict create]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^Net: (\S+)} $line -> net] } {
        continue
      }
      if { [string match "*VIOLATED*" $line] } {
        dict set violated $net 1
      }
    }
    close $file
    set frozen [list]
    foreach name [dict keys $violated] {
      if { [lsearch -exact $nets $name] < 0 } {
        lappend frozen $name
        dict unset violated $name
      }
    }
    puts "eco: antenna round $round, [dict size $violated] of the revision's nets over the ratio, [llength $frozen]\
      held nets over it $frozen"
    if { [dict size $violated] == 0 } {
      return 0
    }
    if { $round == 4 } {
      return [dict size $violated]
    }
    set added [list]
    foreach name [dict keys $violated] {
      set net [$block findNet $name]
      set ::eco_anchor [[[lindex [$net getITerms] 0] getInst] getLocation]
      set diode [take_spare diode_2]
      if { $diode == "" } {
        puts "eco: no free spare diode for $name"
        return [dict size $violated]
      }
      lappend ::metal_spares $diode
      lappend ::eco_cells $diode
      rewire [$diode findITerm DIODE] $net
      lappend added $diode
      puts "eco: spare diode [$diode getName] on $name"
    }
    set routing [metal_route [dict keys $violated]]
    # A diode whose pin a held wire blocks is given up for the next nearest free one, as a blocked spare gate is
    # (on rel16 spare_packer_diode_2_33 on eco3_version_gate_0 left three markers against held wires)
    for { set swap 1 } { $swap <= 3 && $routing > 0 } { incr swap } {
      set blocked [list]
      foreach spare [blocked_spares $::metal_last_report [dict keys $violated]] {
        if { [lsearch -exact $added $spare] >= 0 } {
          lappend blocked $spare
        }
      }
      if { [llength $blocked] == 0 } {
        break
      }
      foreach diode $blocked {
        set iterm [$diode findITerm DIODE]
        set net [$iterm getNet]
        set held [$diode isDoNotTouch]
        $diode setDoNotTouch 0
        $iterm disconnect
        $diode setDoNotTouch $held
        lappend ::metal_blocked $diode
        set ::metal_spares [lsearch -all -inline -exact -not $::metal_spares $diode]
        set ::eco_cells [lsearch -all -inline -exact -not $::eco_cells $diode]
        set added [lsearch -all -inline -exact -not $added $diode]
        set ::eco_anchor [[[lindex [$net getITerms] 0] getInst] getLocation]
        set other [take_spare diode_2]
        if { $other == "" } {
          puts "eco: no other free spare diode for [$net getName]"
          return [dict size $violated]
        }
        lappend ::metal_spares $other
        lappend ::eco_cells $other
        rewire [$other findITerm DIODE] $net
        lappend added $other
        puts "eco: spare diode [$diode getName] given up for [$other getName] on [$net getName]: a held wire stands at\
          its pin"
      }
      set routing [metal_route [dict keys $violated]]
    }
    if { $routing > 0 } {
      return -1
    }
  }
}

proc finish_eco {} {
  if { [llength $::metal_lacking] > 0 } {
    puts "eco: FAILED, no free spare for [llength $::metal_lacking] cells: $::metal_lacking"
    exit 1
  }
  time_metal_change
  set nets [list]
  foreach net [concat $::eco_new_nets [dict values $::eco_changed_nets]] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend nets [$net getName]
  }
  set nets [lsort -unique $nets]
  puts "eco: [llength $::metal_spares] spares rewired, [llength $::eco_new_nets] nets added, [llength $nets] nets to route"

  set violations [metal_route $nets]
  for { set swap 1 } { $swap <= 2 && $violations > 0 } { incr swap } {
    set blocked [blocked_spares $::metal_last_report $nets]
    if { [llength $blocked] == 0 } {
      break
    }
    foreach spare $blocked {
      if { [swap_spare $spare] == "" } {
        puts "eco: FAILED, no other free spare for [lindex [dict get $::metal_uses $spare] 1]"
        exit 1
      }
    }
    time_metal_change
    set nets [list]
    foreach net [concat $::eco_new_nets [dict values $::eco_changed_nets]] {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend nets [$net getName]
    }
    set nets [lsort -unique $nets]
    puts "eco: swap $swap, [llength $blocked] spares given up, [llength $nets] nets to route"
    set violations [metal_route $nets]
  }
  set antennas 0
  if { $violations == 0 } {
    set antennas [metal_antennas $nets]
  }
  set unrouted [list]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if { [$net getWire] == "NULL" && [net_loads $net] > 0 } {
      lappend unrouted $name
    }
  }
  if { $violations > 0 || $antennas != 0 || [llength $unrouted] > 0 } {
    write_db $::env(ECO_REPORTS)/eco_unfinished.odb
    puts "eco: FAILED with $violations router violations, antenna result $antennas and [llength $unrouted] unrouted\
      nets $unrouted, so no database is written for the revision"
    exit 1
  }
  write_db $::env(ECO_RESULT_ODB)
  puts "eco: metal-only route clean, [llength $nets] nets routed, every other net held, database written"
}
