# Steps that both ECO scripts share

set ::eco_dir [file dirname [file normalize [info script]]]

set ::eco_cells [list]
set ::eco_new_nets [list]
set ::eco_changed_nets [dict create]
set ::eco_anchors [dict create]
set ::eco_anchor ""
set ::eco_site ""
set ::eco_cell_sites [dict create]
set ::eco_resized [list]

# The flow's routing settings, without the met4 blockages that they add beside the turned SRAMs. The routed
# database keeps the blockages that it was routed with. A later version of them, added here, would stand against
# its wires (376 met4 spacing markers on M7_25, routed with openings of 0.5 um where the script now leaves 0.3 um).
proc source_route_settings {} {
  set block [ord::get_db_block]
  set kept [list]
  foreach obstruction [$block getObstructions] {
    lappend kept $obstruction
  }
  uplevel #0 [list source $::env(ECO_FLOW_DIR)/pre_grt.tcl]
  set added 0
  foreach obstruction [$block getObstructions] {
    if { [lsearch -exact $kept $obstruction] < 0 } {
      odb::dbObstruction_destroy $obstruction
      incr added
    }
  }
  puts "eco: $added blockages of the current routing settings left out, [llength $kept] of the database kept"
}

# A register by its RTL name, with the copies that repair cloned. The netlist escapes the brackets and appends the
# flop's type.
proc find_registers {name} {
  set pattern "[string map {[ \\\\\\[ ] \\\\\\]} $name]\$_*"
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc find_register {name} {
  set found [find_registers $name]
  if { [llength $found] != 1 } {
    error "eco: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# New cells made after this are placed at the centre of the given instances
proc anchor_at {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set ::eco_anchor [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# The copy of a buffered signal whose driver lies nearest the current anchor
proc nearest_copy {net} {
  lassign $::eco_anchor x0 y0
  set best $net
  set best_distance -1
  set copies [list $net]
  while { [llength $copies] > 0 } {
    set copy [lindex $copies 0]
    set copies [lrange $copies 1 end]
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $copy
          set best_distance $distance
        }
      } elseif { [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]] } {
        lappend copies [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

proc register_pin {name pin} {
  set iterm [[find_register $name] findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "eco: register $name has no net on $pin"
  }
  return $iterm
}

proc register_net {name pin} {
  return [[register_pin $name $pin] getNet]
}

# Instances and nets share one name space in the written netlist
proc new_net {name} {
  if { [[ord::get_db_block] findInst $name] != "NULL" } {
    error "eco: net $name would share its name with an instance"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "eco: net $name exists already"
  }
  $net setSigType SIGNAL
  lappend ::eco_new_nets $net
  return $net
}

# A kit cell with its pins on the given nets. An existing net that gains a pin is routed again.
proc new_cell {master name connections} {
  set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  if { $cell == "NULL" } {
    error "eco: no cell sky130_fd_sc_hd__$master"
  }
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    error "eco: instance $name would share its name with a net"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if { $inst == "NULL" } {
    error "eco: instance $name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    if { [lsearch -exact $::eco_new_nets $net] < 0 } {
      dict set ::eco_changed_nets [$net getName] $net
    }
  }
  lappend ::eco_cells $inst
  if { $::eco_site != "" } {
    dict set ::eco_cell_sites $inst $::eco_site
  }
  if { $::eco_anchor != "" } {
    dict set ::eco_anchors $inst $::eco_anchor
  }
  return $inst
}

# Hand an existing load over to a new net
proc move_pin {iterm net} {
  set old [$iterm getNet]
  dict set ::eco_changed_nets [$old getName] $old
  $iterm disconnect
  $iterm connect $net
}

# Each new cell of a group is packed into the free sites of that group's box, at the free span nearest the point
# that it wants. The legalizer alone would take the nearest free site to that point, which at a low utilization
# lies just outside the box as often as inside it.
proc pack_in_box {box wanted} {
  lassign $box x1 y1 x2 y2
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set packed [lmap item $wanted { lindex $item 0 }]

  # Free sites of each row in the box
  set rows [list]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if { [$bounds yMin] < $y1 || [$bounds yMax] > $y2 } {
      continue
    }
    set from [expr { max($x1, [$bounds xMin]) }]
    set to [expr { min($x2, [$bounds xMax]) }]
    if { $to - $from < $site_width } {
      continue
    }
    set count [expr { ($to - $from) / $site_width }]
    lappend rows [list $row $from [$bounds yMin] [$bounds yMax] [lrepeat $count 1]]
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [lsearch -exact $packed $inst] >= 0 } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] <= $x1 || [$cell xMin] >= $x2 || [$cell yMax] <= $y1 || [$cell yMin] >= $y2 } {
      continue
    }
    set index 0
    foreach entry $rows {
      lassign $entry row from low high free
      if { [$cell yMin] < $high && [$cell yMax] > $low } {
        set first [expr { max(0, ([$cell xMin] - $from) / $site_width) }]
        set last [expr { min([llength $free], ([$cell xMax] - $from + $site_width - 1) / $site_width) - 1 }]
        for { set site $first } { $site <= $last } { incr site } {
          lset free $site 0
        }
        lset rows $index 4 $free
      }
      incr index
    }
  }

  # Widest cells first, each at the free span nearest its point
  set left_out 0
  foreach item [lsort -decreasing -integer -index 3 [lmap item $wanted {
    concat $item [[[lindex $item 0] getMaster] getWidth]
  }]] {
    lassign $item inst x y width
    set sites [expr { ($width + $site_width - 1) / $site_width }]
    set best ""
    set best_distance -1
    set index 0
    foreach entry $rows {
      lassign $entry row from low high free
      set run 0
      for { set site 0 } { $site < [llength $free] } { incr site } {
        set run [expr { [lindex $free $site] ? $run + 1 : 0 }]
        if { $run >= $sites } {
          set start [expr { $site - $sites + 1 }]
          set distance [expr { abs($from + $start * $site_width - $x) + abs($low - $y) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best [list $index $start]
            set best_distance $distance
          }
        }
      }
      incr index
    }
    if { $best == "" } {
      $inst setLocation [expr { min(max($x, $x1), $x2) }] [expr { min(max($y, $y1), $y2) }]
      incr left_out
      continue
    }
    lassign $best index start
    lassign [lindex $rows $index] row from low high free
    for { set site $start } { $site < $start + $sites } { incr site } {
      lset free $site 0
    }
    lset rows $index 4 $free
    $inst setOrient [$row getOrient]
    $inst setLocation [expr { $from + $start * $site_width }] $low
  }
  return $left_out
}

# Each new cell starts at its anchor, else at the centre of where its signals come from and go to: the drivers of its
# inputs, and the registers and new cells that its output feeds. Other loads of a net (scan links, far branches) are
# left out, so the cell stays beside its unit. Where the placement kept sites for the cell's group
# (flow/eco_sites.tcl), the cell is packed into that box instead. The legalizer then moves only the new cells, with
# every other instance locked.
proc place_new_cells {} {
  set boxes [dict create]
  set property [odb::dbStringProperty_find [ord::get_db_block] eco_sites]
  if { $property != "NULL" } {
    foreach entry [$property getValue] {
      dict set boxes [lindex $entry 0] [lrange $entry 1 4]
    }
  }
  # A cell whose point lies farther than this from its group's box stays at its point. ECO 1's term gates lie 110
  # to 240 um from their lane's update box on M7_25's placement, and a gate moved into the box would take the pages
  # bits there and back on the update's slowest path.
  set box_reach [expr { 50 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set far 0
  set wanted [dict create]
  foreach inst $::eco_cells {
    set site [expr { [dict exists $::eco_cell_sites $inst] ? [dict get $::eco_cell_sites $inst] : "" }]
    if { [dict exists $::eco_anchors $inst] } {
      set location [dict get $::eco_anchors $inst]
    } else {
      set x_sum 0
      set y_sum 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst == $inst || ![$other_inst isPlaced] } {
            continue
          }
          if { [$iterm isOutputSignal] } {
            set want [expr {[lsearch -exact $::eco_cells $other_inst] >= 0 || [[$other_inst getMaster] isSequential]}]
          } else {
            set want [$other isOutputSignal]
          }
          if { $want } {
            lassign [$other_inst getLocation] x y
            incr x_sum $x
            incr y_sum $y
            incr count
          }
        }
      }
      if { $count == 0 } {
        error "eco: [$inst getName] connects to no placed cell"
      }
      set location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if { [dict exists $boxes $site] } {
      lassign [dict get $boxes $site] x1 y1 x2 y2
      lassign $location x y
      set distance [expr { max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2) }]
      if { $distance <= $box_reach } {
        dict lappend wanted $site [concat $inst $location]
      } else {
        incr far
      }
    }
  }
  set in_boxes 0
  set left_out 0
  dict for {site items} $wanted {
    incr left_out [pack_in_box [dict get $boxes $site] $items]
    incr in_boxes [llength $items]
  }
  set in_boxes [expr { $in_boxes - $left_out }]
  puts "eco: [dict size $boxes] groups of kept sites, $in_boxes new cells packed in them, $left_out without room,\
    $far too far from their box"

  set resized [size_eco_drivers]
  set ::eco_resized $resized

  set unlocked [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $::eco_cells $inst] < 0 \
      && [lsearch -exact $resized $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Cells that the legalizer left outside their group's box
  dict for {unit box} $boxes {
    lassign $box x1 y1 x2 y2
    set inside 0
    set outside [list]
    dict for {inst site} $::eco_cell_sites {
      if { $site != $unit } {
        continue
      }
      set bounds [$inst getBBox]
      if { [$bounds xMin] >= $x1 && [$bounds yMin] >= $y1 && [$bounds xMax] <= $x2 && [$bounds yMax] <= $y2 } {
        incr inside
      } else {
        lappend outside [$inst getName]
      }
    }
    if { $inside + [llength $outside] > 0 } {
      puts "eco: box $unit holds $inside of [expr { $inside + [llength $outside] }] new cells $outside"
    }
  }
}

# Frozen drivers of the nets that the new cells read
# On the release database the revisions' new gates took pages and mantissa bits from o21ai_0 cells 6 to 45 um away
# and from an a21oi_2 145 um away, and those outputs read 0.80 to 0.94 ns of slew at ss in signoff against 0.75
# (run record ECO revisions). A combinational driver of such a net is sized up: a size 0 to size 1, which has the
# same footprint and stays in place, and a gate other than a buffer or inverter whose farthest new load lies over
# eco_far away to twice its size, at least 2, which the legalizer then places with the new cells. Buffers up to
# 200 um from new loads read under the limit there. Flops, clock cells and macros keep their size. Every net of a
# sized cell is routed again, since the pins of the larger cell lie elsewhere. Returns the sized cells.
set ::eco_far_um 100
proc size_eco_drivers {} {
  set block [ord::get_db_block]
  set far [expr { $::eco_far_um * [$block getDbUnitsPerMicron] }]
  set drivers [dict create]
  foreach inst $::eco_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set output [$net getFirstOutput]
      if { $output == "NULL" } {
        continue
      }
      set driver [$output getInst]
      set master [$driver getMaster]
      if { [lsearch -exact $::eco_cells $driver] >= 0 || [$master isBlock] || [$master isSequential] \
        || [$driver isDoNotTouch] || [regexp {__(clk|dly|diode|conb)} [$master getName]] } {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      if { ![dict exists $drivers $driver] || $distance > [dict get $drivers $driver] } {
        dict set drivers $driver $distance
      }
    }
  }
  set resized [list]
  dict for {driver distance} $drivers {
    set name [[$driver getMaster] getName]
    if { ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> family size] } {
      continue
    }
    set want [expr { $size == 0 ? 1 : $size }]
    if { $distance > $far && ![regexp {__(buf|inv)_} $name] } {
      set want [expr { max(2, 2 * $size) }]
    }
    if { $want <= $size } {
      continue
    }
    set chosen "NULL"
    foreach step {1 2 3 4 6 8 12 16} {
      if { $step >= $want } {
        set chosen [[ord::get_db] findMaster ${family}_$step]
        if { $chosen != "NULL" } {
          break
        }
      }
    }
    if { $chosen == "NULL" } {
      puts "eco: [$driver getName] ($name) has no larger size"
      continue
    }
    set width_before [[$driver getMaster] getWidth]
    $driver swapMaster $chosen
    lappend resized $driver
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set ::eco_changed_nets [$net getName] $net
      }
    }
    puts [format "eco: %s sized from %s to %s, its farthest new load %.0f um away%s" [$driver getName] \
      [string map {sky130_fd_sc_hd__ {}} $name] [string map {sky130_fd_sc_hd__ {}} [$chosen getName]] \
      [expr { $distance / double([$block getDbUnitsPerMicron]) }] \
      [expr { [$chosen getWidth] > $width_before ? ", placed again by the legalizer" : "" }]]
  }
  puts "eco: [llength $resized] frozen drivers of the new cells' inputs sized up"
  return $resized
}

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# A cell whose loads have all moved drives nothing, so it goes, and so do the cells that only fed it
proc remove_dead_cells {} {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    dict for {name net} $::eco_changed_nets {
      if { [net_loads $net] > 0 } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isOutputSignal] || [$master isSequential] || [llength [$inst getITerms]] == 0 } {
          continue
        }
        if { [lsearch -exact $::eco_cells $inst] >= 0 } {
          error "eco: new cell [$inst getName] drives nothing"
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            dict set ::eco_changed_nets [[$input getNet] getName] [$input getNet]
          }
        }
        puts "eco: [$inst getName] ([$master getName]) drives nothing and is removed"
        odb::dbInst_destroy $inst
        dict unset ::eco_changed_nets $name
        odb::dbNet_destroy $net
        incr removed
        set found 1
        break
      }
      if { $found } {
        break
      }
    }
  }
  return $removed
}

# One held route: the named nets lose their wires and are routed in a copy where every other route is a special
# net, and their wires are encoded here. Returns the route's violation count, the nets that they name, and the nets
# routed, those released from over the new cells among them.
proc held_pass { nets pass cells } {
  set reports $::env(ECO_REPORTS)
  if { $pass != 1 } {
    set ::env(ECO_ROUTE_ITERATIONS) $::env(ECO_RETRY_ITERATIONS)
  }
  set ::env(ECO_NETS) $reports/eco_nets_$pass.txt
  set ::env(ECO_HELD_DEF) $reports/eco_held.def
  set ::env(ECO_ROUTED_DEF) $reports/eco_routed.def
  foreach name $nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  write_def $reports/eco_start.def
  set file [open $::env(ECO_NETS) w]
  puts $file [join $nets "\n"]
  close $file
  exec $::env(PYTHON_EXE) $::eco_dir/held_routes.py hold --def $reports/eco_start.def --nets $::env(ECO_NETS) \
    --cells $cells --tech-lef [lindex $::env(ECO_LEFS) 0] --out $::env(ECO_HELD_DEF) >@ stdout 2>@ stderr

  # Nets released from over the new cells lose their frozen wires here
  set file [open $::env(ECO_NETS)]
  set nets [split [string trim [read $file]] "\n"]
  close $file
  foreach name $nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  exec openroad -no_splash -exit $::eco_dir/route_held.tcl >@ stdout 2>@ stderr
  exec $::env(PYTHON_EXE) $::eco_dir/held_routes.py wires --nets $::env(ECO_NETS) --routed $::env(ECO_ROUTED_DEF) \
    --out $reports/eco_wires.tcl >@ stdout 2>@ stderr
  source $reports/eco_wires.tcl
  file copy -force $reports/eco_route_drc.rpt $reports/eco_route_drc_$pass.rpt

  set file [open $reports/eco_route_drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^violation type:} $text]
  set named [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  set named [lmap name $named { string range $name 4 end }]
  puts "eco: held route $pass of [llength $nets] nets, $violations violations naming [llength $named] nets"
  return [list $violations $named $nets]
}

# The wires that the given nets had in a DEF written earlier in this session, encoded again
proc restore_wires { names def } {
  set reports $::env(ECO_REPORTS)
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $reports/eco_restore_nets.txt w]
  puts $file [join $names "\n"]
  close $file
  exec $::env(PYTHON_EXE) $::eco_dir/held_routes.py wires --nets $reports/eco_restore_nets.txt --routed $def \
    --out $reports/eco_restore.tcl >@ stdout 2>@ stderr
  source $reports/eco_restore.tcl
}

# Windows round the markers of a route report, grown by ECO_MARKER_HALO um on each side, as box lines for
# held_routes.py whose last field '*' releases every signal net with a wire inside one
proc marker_windows { report label } {
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^violation type:} $text]
  set number {(-?[0-9.]+)}
  set boxes [regexp -all -inline \
    "bbox = \\(\\s*$number,\\s*$number\\s*\\)\\s*-\\s*\\(\\s*$number,\\s*$number\\s*\\)" $text]
  if { [llength $boxes] / 5 != $violations } {
    error "eco: $report has $violations violations and [expr { [llength $boxes] / 5 }] boxes"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set halo $::env(ECO_MARKER_HALO)
  set windows $::env(ECO_REPORTS)/eco_windows_$label.txt
  set file [open $windows w]
  set index 0
  foreach { all x1 y1 x2 y2 } $boxes {
    puts $file [format "marker_%d %d %d %d %d *" $index [expr { round(($x1 - $halo) * $units) }] \
      [expr { round(($y1 - $halo) * $units) }] [expr { round(($x2 + $halo) * $units) }] \
      [expr { round(($y2 + $halo) * $units) }]]
    incr index
  }
  close $file
  return $windows
}

# Held passes on the signal nets that the last pass's violations name, while their count falls, up to count passes
# labelled prefix first, prefix first+1 and so on; report is the route report that the given violations come from. A
# pass that ends worse than the best gives its nets' wires back. Once a pass ends no better than the best, the
# passes after it also release every held net with a wire within ECO_MARKER_HALO of a marker: on M9c_25 ECO 2's
# sixth pass ended at 4 against 3, and the 3 left stood between routed nets and held ones that no pass released.
# Returns the violations left and the nets routed.
proc named_passes { violations named report prefix first count } {
  set best $violations
  set widen 0
  set all_routed [list]
  for { set pass $first } { $pass < $first + $count && $best > 0 } { incr pass } {
    # A violation may name a supply net, which has no regular wire: only signal nets are routed again
    set nets [list]
    foreach name $named {
      set net [[ord::get_db_block] findNet $name]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets $name
      }
    }
    if { [llength $nets] == 0 && !$widen } {
      break
    }
    set windows /dev/null
    if { $widen } {
      set windows [marker_windows $report $prefix$pass]
    }
    # The wires as they stand before the pass
    set before $::env(ECO_REPORTS)/eco_before_$prefix$pass.def
    write_def $before
    lassign [held_pass $nets $prefix$pass $windows] violations pass_named routed
    lappend all_routed {*}$routed
    if { $violations < $best } {
      set best $violations
      set named $pass_named
      set report $::env(ECO_REPORTS)/eco_route_drc_$prefix$pass.rpt
      continue
    }
    if { $violations > $best } {
      restore_wires $routed $before
      puts "eco: held route $prefix$pass ended with $violations violations against $best, its nets' wires from before it\
        restored"
    } else {
      # As many as before: the pass's wires stand, and so do its markers
      set named $pass_named
      set report $::env(ECO_REPORTS)/eco_route_drc_$prefix$pass.rpt
    }
    if { $widen } {
      break
    }
    set widen 1
    puts "eco: the passes after $prefix$pass also release the held nets within $::env(ECO_MARKER_HALO) um of a marker"
  }
  return [list $best $all_routed]
}

# Antenna diodes on the nets that the ECO routed
# The ECO's routes get no repair from the flow: on M9n_25 ECO 1's route of lane 3's free-running clock leaf read a
# met3 ratio of 434 against 400 (run record ECO revisions). Each pin that such a net leaves over the ratio gets a
# diode beside it, legalized with every other cell locked, and the net is routed again held. Up to three rounds,
# and a last check after the last route: on the release database ECO 1's second round left one released net over the
# ratio (net409, 418 against 400), which nothing checked. Returns the diodes' nets.
proc antenna_diodes { routed } {
  set block [ord::get_db_block]
  set reports $::env(ECO_REPORTS)
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set ours [dict create]
  foreach name $routed {
    dict set ours $name 1
  }
  set repaired [list]
  for { set round 1 } { $round <= 4 } { incr round } {
    check_antennas -report_file $reports/eco_antenna_$round.rpt
    set file [open $reports/eco_antenna_$round.rpt]
    set net ""
    set pin ""
    set violated [dict create]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^Net: (\S+)} $line -> net] } {
        continue
      }
      regexp {^\s+Pin:\s+(\S+)} $line -> pin
      if { [string match "*VIOLATED*" $line] && [dict exists $ours $net] } {
        dict set violated [list $net $pin] 1
      }
    }
    close $file
    puts "eco: antenna round $round, [dict size $violated] pins of the ECO's nets over the ratio"
    if { [dict size $violated] == 0 } {
      break
    }
    if { $round == 4 } {
      puts "eco: antenna left over the ratio after three rounds: [dict keys $violated]"
      break
    }

    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] == "CORE_SPACER" && ![string match eco_site_* [$inst getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    set diodes [list]
    set diode_nets [list]
    foreach key [dict keys $violated] {
      lassign $key net_name pin_name
      set split [string last / $pin_name]
      set target [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
      set net [$block findNet $net_name]
      if { $target == "NULL" || $net == "NULL" } {
        error "eco: antenna pin $pin_name of $net_name not found"
      }
      set iterm [$target findITerm [string range $pin_name [expr { $split + 1 }] end]]
      if { $iterm == "NULL" } {
        error "eco: antenna pin $pin_name not found"
      }
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $diode_master "eco_antenna_[llength $::eco_cells]"]
      [$diode findITerm DIODE] connect $net
      $diode setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $diode setPlacementStatus PLACED
      lappend ::eco_cells $diode
      lappend diodes $diode
      lappend diode_nets $net_name
    }
    set locked [list]
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $diodes $inst] < 0 } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect

    set cells $reports/eco_diodes_$round.txt
    set file [open $cells w]
    foreach inst $diodes {
      set bounds [$inst getBBox]
      puts $file "[$inst getName] [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]"
    }
    close $file
    lassign [held_pass [lsort -unique $diode_nets] antenna_$round $cells] violations named routed
    lappend repaired {*}$diode_nets
    # The diodes' route can leave violations of its own (one on ECO 2's test on M9c_25), which no later pass met
    lassign [named_passes $violations $named $reports/eco_route_drc_antenna_$round.rpt antenna_${round}_ 1 \
      [expr { $::env(ECO_ROUTE_PASSES) - 1 }]] violations retried
    foreach name [concat $routed $retried] {
      lappend repaired $name
      dict set ours $name 1
    }
  }
  return [lsort -unique $repaired]
}

# Route the changed and new nets with every other route held, and write the revision's database. The detailed
# router rips up and routes the whole die again when it is given a routed database, and on the unfinished route of
# the lanes-west database that gave 629,485 violations after its first round. The ECO's nets are therefore routed in
# a copy where every other route is a special net, and their wires are then encoded here.
proc finish_eco {} {
  set removed [remove_dead_cells]

  # Trials of the placement alone stop here, before the fill and the route
  if { [info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY) } {
    write_db $::env(ECO_RESULT_ODB)
    puts "eco: [llength $::eco_cells] cells added, $removed cells removed, placed and not routed"
    return
  }
  set nets [list]
  foreach net [concat $::eco_new_nets [dict values $::eco_changed_nets]] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend nets [$net getName]
  }
  set nets [lsort -unique $nets]

  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement
  puts "eco: [llength $::eco_cells] cells added, $removed cells removed, [llength $::eco_new_nets] nets added,\
    [llength $nets] nets to route"

  # Held copy, its route, and the routed wires
  # The first pass routes the ECO's nets and the frozen nets across its new cells. On M9n_25 it left 3 markers
  # in ECO 1 and 37 in ECO 2 (run record ECO revisions), each between a net that it routed and a held one that
  # it could not move. Later passes route again every net that the previous pass's violations name, the held
  # ones with them, with all else held, while the count falls. On M9n_25, ECO 2's second pass went from 82 to 31
  # violations within its first eight rounds and to 26 after 21 more, each few rounds taking 5 minutes over the whole
  # die, so later passes keep eight rounds (ECO_RETRY_ITERATIONS).
  set cells $::env(ECO_REPORTS)/eco_cells.txt
  set file [open $cells w]
  foreach inst [concat $::eco_cells $::eco_resized] {
    set bounds [$inst getBBox]
    puts $file "[$inst getName] [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]"
  }
  close $file
  set all_nets $nets
  lassign [held_pass $nets 1 $cells] violations named routed
  # The released nets are the ECO's routes too, and the antenna check below must see them: on the release database
  # ECO 1's first pass released net409, whose new route read 418 against 400 in signoff and went unchecked
  lappend all_nets {*}$routed
  lassign [named_passes $violations $named $::env(ECO_REPORTS)/eco_route_drc_1.rpt "" 2 \
    [expr { $::env(ECO_ROUTE_PASSES) - 1 }]] violations routed
  lappend all_nets {*}$routed
  set nets [lsort -unique $all_nets]
  set nets [concat $nets [antenna_diodes $nets]]

  set unrouted [list]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if { [$net getWire] == "NULL" && [net_loads $net] > 0 } {
      lappend unrouted $name
    }
  }
  write_db $::env(ECO_RESULT_ODB)
  puts "eco: [llength $unrouted] of the ECO's nets without a wire $unrouted"
  if { [llength $unrouted] > 0 } {
    error "eco: nets left unrouted: $unrouted"
  }
}
