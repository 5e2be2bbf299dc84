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
set ::eco_timed 0

# The frozen routed database, with its Liberty views at ss and its parasitics where the flow wrote them beside it
# (6_final.spef), so that the ECO can time its new cells; new nets have no parasitics until they are routed
proc read_start_database {} {
  set start [file rootname $::env(ECO_START_ODB)]
  set ::eco_timed [file exists $start.spef]
  if { $::eco_timed } {
    foreach liberty $::env(ECO_LIBS) {
      read_liberty $liberty
    }
  }
  read_db $::env(ECO_START_ODB)
  if { $::eco_timed } {
    read_spef $start.spef
    read_sdc $start.sdc
  } else {
    puts "eco: no parasitics beside $::env(ECO_START_ODB), so the new cells are not timed"
  }
}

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

  size_new_cells
  set resized [size_eco_drivers]
  lappend resized {*}[size_by_slack $resized]
  set resized [lsort -unique $resized]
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
# (run record ECO revisions). A combinational driver of size 0 becomes size 1, which has the same footprint and
# stays in place. New loads beyond the reach of the driver's size (frozen_reach) are handed to a new buffer beside
# the driver, sized to reach the farthest of them, so the frozen cell keeps its size and place. Sizing such drivers
# instead (review R45) left 31 pins over the limit on the release run of W27 with twice the size, and with the size
# that reaches, registers included, it moved 14 frozen registers of the clock tree's leaves and left the held
# route one violation short after ten passes. Clock cells, latches, macros and dont_touch cells are left alone.
# Every net of a sized cell is routed again, since the pins of the larger cell lie elsewhere. Returns the sized cells.
proc size_eco_drivers {} {
  set block [ord::get_db_block]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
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
      if { [lsearch -exact $::eco_cells $driver] >= 0 || [$master isBlock] || [regexp {lclkp|dlx|dlrt} [$master getName]] \
        || [$driver isDoNotTouch] || [regexp {__(clk|dly|diode|conb)} [$master getName]] } {
        continue
      }
      lassign [$driver getLocation] dx dy
      dict lappend drivers $driver [list $iterm [expr { abs($x - $dx) + abs($y - $dy) }]]
    }
  }
  set resized [list]
  set buffered 0
  dict for {driver loads} $drivers {
    set name [[$driver getMaster] getName]
    if { ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> family size] } {
      continue
    }
    set short [string map {sky130_fd_sc_hd__ {}} $name]
    if { $size == 0 && ![[$driver getMaster] isSequential] } {
      set chosen [[ord::get_db] findMaster ${family}_1]
      if { $chosen != "NULL" && [$chosen getWidth] == [[$driver getMaster] getWidth] } {
        $driver swapMaster $chosen
        set size 1
        lappend resized $driver
        foreach iterm [$driver getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && ![$net isSpecial] } {
            dict set ::eco_changed_nets [$net getName] $net
          }
        }
        puts "eco: [$driver getName] sized from $short to [string map {sky130_fd_sc_hd__ {}} [$chosen getName]] in place"
      }
    }
    set reach [expr { [[$driver getMaster] isSequential] ? [drive_reach $size] : [frozen_reach $size] }]
    set far [list]
    set farthest 0
    foreach load $loads {
      lassign $load iterm distance
      if { $distance > $reach } {
        lappend far $iterm
        set farthest [expr { max($farthest, $distance) }]
      }
    }
    # A frozen gate that the new loads would take over ECO_DRIVE_SLEW hands them all to the buffer. Frozen flops keep
    # their loads, as they keep their full reach: on rel15d ECO 2 gave 8 flops over the estimate a buffer, 10 more
    # cells, where its electrical check had passed without them.
    if { [llength $far] < [llength $loads] && ![[$driver getMaster] isSequential] && [over_drive $driver $loads] } {
      set far [list]
      foreach load $loads {
        lassign $load iterm distance
        lappend far $iterm
        set farthest [expr { max($farthest, $distance) }]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set net [[lindex $far 0] getNet]
    set buffer_master [reaching_master sky130_fd_sc_hd__buf 2 $farthest]
    set farthest_pin [lindex [lsort -real -decreasing -index 1 $loads] 0 0]
    set label [[$farthest_pin getInst] getName]_[[$farthest_pin getMTerm] getName]_drive
    set saved [list $::eco_site $::eco_anchor]
    set ::eco_site ""
    set ::eco_anchor ""
    set drive_net [new_net $label]
    set buffer [new_cell [string map {sky130_fd_sc_hd__ {}} [$buffer_master getName]] ${label}_buffer \
      [list A $net X $drive_net]]
    lassign $saved ::eco_site ::eco_anchor
    foreach iterm $far {
      move_pin $iterm $drive_net
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr buffered
    puts [format "eco: %s (%s) hands its %d new loads beyond %.0f um, the farthest %.0f um away, to a %s beside it" \
      [$driver getName] [string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]] [llength $far] \
      [expr { $reach / $units }] [expr { $farthest / $units }] \
      [string map {sky130_fd_sc_hd__ {}} [$buffer_master getName]]]
  }
  puts "eco: [llength $resized] frozen drivers of the new cells' inputs sized up in place, $buffered given a buffer\
    for their far new loads"
  return $resized
}

# Load at which each cell output reaches ECO_DRIVE_SLEW at ss, from the ss Liberty (eco/drive_limits.py)
set ::eco_wire_cap_per_um 0.0002
proc drive_limits {} {
  if { [info exists ::eco_drive_limits] } {
    return $::eco_drive_limits
  }
  set ::eco_drive_limits [dict create]
  set liberty [lindex $::env(ECO_LIBS) 0]
  set lines [exec $::env(PYTHON_EXE) [file join $::eco_dir drive_limits.py] $liberty $::env(ECO_DRIVE_SLEW)]
  foreach line [split $lines "\n"] {
    lassign $line cell pin load
    dict set ::eco_drive_limits $cell/$pin $load
  }
  return $::eco_drive_limits
}

# Whether a frozen driver's net, on the start extraction with the new pins, and the new loads' wire from the nearest
# old pin exceed the load at which its output reaches ECO_DRIVE_SLEW at ss. The start extraction has no wire to a
# new pin, and the reach counts distance alone: on rel15d ECO 1's a31oi_2 took a pages bit from a frozen o21ai_1
# whose net held 14.9 fF (0.516 ns) within its reach, and the bit read 0.835 ns of slew at ss in sign-off.
proc over_drive { driver loads } {
  if { !$::eco_timed } {
    return 0
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  set pin [output_pin $driver]
  if { $output == "" || $pin == "" } {
    return 0
  }
  set key "[[$driver getMaster] getName]/[[$output getMTerm] getName]"
  set limits [drive_limits]
  if { ![dict exists $limits $key] } {
    return 0
  }
  set net [$output getNet]
  set load [[lindex [get_nets -of_objects $pin] 0] capacitance [sta::cmd_scene] max]
  set new [lmap item $loads { lindex $item 0 }]
  set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set wire 0.0
  foreach iterm $new {
    lassign [center [$iterm getInst]] x y
    set nearest -1
    foreach other [$net getITerms] {
      if { [lsearch -exact $new $other] >= 0 } {
        continue
      }
      lassign [center [$other getInst]] ox oy
      set distance [expr { abs($x - $ox) + abs($y - $oy) }]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
      }
    }
    set wire [expr { $wire + max($nearest, 0) / $units * $::eco_wire_cap_per_um }]
  }
  set total [expr { $load * 1e12 + $wire }]
  set limit [dict get $limits $key]
  if { $total <= $limit } {
    return 0
  }
  puts [format "eco: %s (%s) would drive %.1f fF with its new loads, over the %.1f fF at which it reaches %s ns at ss" \
    [$driver getName] [string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]] [expr { $total * 1000 }] \
    [expr { $limit * 1000 }] $::env(ECO_DRIVE_SLEW)]
  return 1
}

# Sizes by slack at ss
# On a third route of release 1.2's flow, ECO 1's new a31o_1 in lane 3 took a pages bit from a frozen buf_2
# (place15102, four loads) on the path to the switch's clock-gate enable, which then missed setup by 0.013 ns at ss
# in signoff; with that buffer a buf_6 it read +0.124 ns, while a larger a31o read worse (its inputs load the pages
# bits more). Each new gate and each frozen driver of a new cell's input whose output reads under
# ECO_SLACK_MARGIN at ss, worst first, is tried at the larger sizes of its family (timed on the start database's
# parasitics, the new nets without wire), and takes the size that gives the best of the worst slack over its own
# output, its drivers' outputs and the new cells' outputs, when that gains over 5 ps. The start database's
# parasitics are the flow's own extraction, which reads faster than sign-off's: the switch's clock-gate enable read
# +0.224 ns on it before ECO 1 and +0.069 ns in signoff, so the margin (0.3 ns) is wide. Flops, clock and delay cells,
# diodes, tie cells and dont_touch cells keep their size. Returns the frozen cells sized.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr { $slack == "INF" || $slack == "" ? 1e9 : $slack }]
}

proc sizable {inst} {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential] && ![$inst isDoNotTouch] \
    && ![regexp {__(clk|dly|diode|conb|fill|tap|decap)} [$master getName]] \
    && [regexp {^sky130_fd_sc_hd__.+_[0-9]+$} [$master getName]] }]
}

proc size_by_slack {resized} {
  if { !$::eco_timed } {
    return [list]
  }
  set margin $::env(ECO_SLACK_MARGIN)
  # As in sign-off's functional mode and the route stage's repairs, the test inputs are held low
  set held [list]
  foreach port {test_mode scan_en} {
    if { [get_ports -quiet $port] != "" } {
      set_case_analysis 0 [get_ports $port]
      lappend held $port
    }
  }
  set watched [list]
  foreach inst $::eco_cells {
    set pin [output_pin $inst]
    if { $pin != "" } {
      lappend watched $pin
    }
  }
  # Candidates: the new gates, then the frozen drivers of the new cells' inputs
  set candidates [dict create]
  foreach inst $::eco_cells {
    if { [sizable $inst] } {
      dict set candidates $inst 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set output [$net getFirstOutput]
      if { $output != "NULL" && [sizable [$output getInst]] } {
        dict set candidates [$output getInst] 1
      }
    }
  }
  set order [list]
  foreach inst [dict keys $candidates] {
    set pin [output_pin $inst]
    if { $pin != "" && [pin_slack $pin] < $margin } {
      lappend order [list $inst [pin_slack $pin]]
    }
  }
  set sized [list]
  foreach item [lsort -real -index 1 $order] {
    set inst [lindex $item 0]
    set pins [concat [list [output_pin $inst]] $watched]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" && [$net getFirstOutput] != "NULL" } {
        set driver [output_pin [[$net getFirstOutput] getInst]]
        if { $driver != "" } {
          lappend pins $driver
        }
      }
    }
    set worst [lindex [lsort -real [lmap pin $pins { pin_slack $pin }]] 0]
    set before $worst
    set master [$inst getMaster]
    set original $master
    regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} [$master getName] -> family size
    foreach step {1 2 4 6 8 12 16} {
      set candidate [[ord::get_db] findMaster ${family}_$step]
      if { $step <= $size || $candidate == "NULL" } {
        continue
      }
      replace_cell [sta::find_instance [$inst getName]] [get_lib_cells */${family}_$step]
      set slack [lindex [lsort -real [lmap pin $pins { pin_slack $pin }]] 0]
      if { $slack > $worst + 0.005 } {
        set worst $slack
        set master $candidate
      }
    }
    replace_cell [sta::find_instance [$inst getName]] [get_lib_cells */[$master getName]]
    if { $master == $original } {
      continue
    }
    if { [lsearch -exact $::eco_cells $inst] < 0 } {
      lappend sized $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set ::eco_changed_nets [$net getName] $net
        }
      }
    }
    puts [format "eco: %s sized from %s to %s by slack at ss, worst of its paths %.3f to %.3f ns" [$inst getName] \
      [string map {sky130_fd_sc_hd__ {}} [$original getName]] [string map {sky130_fd_sc_hd__ {}} [$master getName]] \
      $before $worst]
  }
  foreach port $held {
    unset_case_analysis [get_ports $port]
  }
  puts "eco: [llength $sized] frozen cells sized by slack at ss, of [llength $order] cells under $margin ns"
  return $sized
}

# New gates by the distance to their farthest load
# A gate is taken to reach eco_reach_um of wire at ss for each unit of drive, and half that at size 0. On the release
# database lane 3's new and4_2 of ECO 2 drove its one load 389 um away at 0.78 ns of slew against 0.75, while the
# frozen gates of size 1 within 200 um read at most 0.65 ns and those of size 4 within 450 um at most 0.62 ns. A new
# gate whose farthest load lies beyond its reach takes the smallest size of its family that reaches. Where none does,
# it takes its largest, and a buffer halfway to the farthest load takes every load beyond half that distance. Flops,
# buffers, clock and delay cells, diodes and tie cells keep their size. The legalizer then places them all.
set ::eco_reach_um 100

# A frozen gate keeps its own loads, so its reach for new ones is half a new gate's: on the first route of release
# 1.5 ECO 2's frozen o21ai_1 (sized from o21ai_0 in place) drove a new load counted within its 100 um at 0.833 ns of
# slew at ss. Frozen flops keep the full reach: with half, ECO 2 gave 48 of them a buffer and added 221 cells, over
# its limit of 200.
proc frozen_reach {size} {
  return [expr { [drive_reach $size] / 2 }]
}

proc drive_reach {size} {
  return [expr { max($size, 0.5) * $::eco_reach_um * [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# The smallest size of a family, from the given one up, that reaches the distance, else the largest
proc reaching_master {family size distance} {
  set chosen [[ord::get_db] findMaster ${family}_$size]
  foreach step {1 2 3 4 6 8 12 16} {
    if { $step <= $size } {
      continue
    }
    set master [[ord::get_db] findMaster ${family}_$step]
    if { $master == "NULL" } {
      continue
    }
    set chosen $master
    if { [drive_reach $step] >= $distance } {
      break
    }
  }
  return $chosen
}

proc master_size {master} {
  regexp {_([0-9]+)$} [$master getName] -> size
  return $size
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc size_new_cells {} {
  set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set sized 0
  set buffered 0
  foreach inst $::eco_cells {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isSequential] || [regexp {__(buf|clk|dly|diode|conb)} $name] \
      || ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> family size] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set output $iterm
      }
    }
    if { $output == "" } {
      continue
    }
    set net [$output getNet]
    lassign [center $inst] x y
    set loads [list]
    set far 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [center [$iterm getInst]] load_x load_y
        set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
        lappend loads [list $iterm $distance $load_x $load_y]
        set far [expr { max($far, $distance) }]
      }
    }
    if { $far <= [drive_reach $size] } {
      continue
    }
    set chosen [reaching_master $family $size $far]
    set short [string map {sky130_fd_sc_hd__ {}} $name]
    set line [format "eco: %s (%s) has its farthest load %.0f um away" [$inst getName] $short [expr { $far / $units }]]

    if { [drive_reach [master_size $chosen]] < $far } {
      lassign [lindex [lsort -real -decreasing -index 1 $loads] 0] iterm distance far_x far_y
      set buffer_x [expr { ($x + $far_x) / 2 }]
      set buffer_y [expr { ($y + $far_y) / 2 }]
      set moved [list]
      set buffer_far 0
      set near 0
      foreach load $loads {
        lassign $load iterm distance load_x load_y
        if { $distance > $far / 2 } {
          lappend moved $iterm
          set buffer_far [expr { max($buffer_far, abs($load_x - $buffer_x) + abs($load_y - $buffer_y)) }]
        } else {
          set near [expr { max($near, $distance) }]
        }
      }
      set buffer_master [reaching_master sky130_fd_sc_hd__buf 2 $buffer_far]
      set saved [list $::eco_site $::eco_anchor]
      set ::eco_site ""
      set ::eco_anchor ""
      set far_net [new_net [$inst getName]_far]
      set buffer [new_cell [string map {sky130_fd_sc_hd__ {}} [$buffer_master getName]] [$inst getName]_far_buffer \
        [list A $net X $far_net]]
      lassign $saved ::eco_site ::eco_anchor
      foreach iterm $moved {
        move_pin $iterm $far_net
      }
      $buffer setLocation [expr { round($buffer_x) - [$buffer_master getWidth] / 2 }] [expr { round($buffer_y) }]
      $buffer setPlacementStatus PLACED
      incr buffered
      append line [format ", so a %s halfway takes its %d loads beyond %.0f um" \
        [string map {sky130_fd_sc_hd__ {}} [$buffer_master getName]] [llength $moved] [expr { $far / 2 / $units }]]
      set far [expr { max($near, abs($buffer_x - $x) + abs($buffer_y - $y)) }]
      set chosen [reaching_master $family $size $far]
    }
    if { $chosen != $master } {
      $inst swapMaster $chosen
      incr sized
      append line ", sized to [string map {sky130_fd_sc_hd__ {}} [$chosen getName]]"
    }
    puts $line
  }
  puts "eco: $sized new cells sized up and $buffered buffered for their farthest loads"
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

# One held route: the named nets lose their wires and are routed in the given number of rounds in a copy where every
# other route is a special net, and their wires are encoded here. Returns the route's violation count, the nets that
# they name, and the nets routed, those released from over the new cells and round the markers among them.
proc held_pass { nets pass cells rounds } {
  set reports $::env(ECO_REPORTS)
  set ::env(ECO_HELD_ROUNDS) $rounds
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

  # Nets released from over the new cells or round the markers lose their frozen wires here
  set file [open $::env(ECO_NETS)]
  set nets [split [string trim [read $file]] "\n"]
  close $file
  if { [llength $nets] == 0 } {
    puts "eco: held route $pass has no net to route"
    return [list 0 [list] [list]]
  }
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
  puts "eco: held route $pass of [llength $nets] nets in $rounds rounds, $violations violations naming\
    [llength $named] nets"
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

# Windows round the markers of a route report, grown by halo um on each side, as box lines for held_routes.py whose
# last field '*' releases every signal net but a clock with a wire inside one
proc marker_windows { report halo label } {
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

# Markers of a route report that name no signal net. No held route looks at their place again, so they stay counted.
proc fixed_markers { report } {
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  foreach record [regexp -all -inline -line {^violation type:.*(?:\n[ \t].*)*} $text] {
    set signal 0
    foreach source [regexp -all -inline {net:[^ \n]+} $record] {
      set net [[ord::get_db_block] findNet [string range $source 4 end]]
      if { $net != "NULL" && ![$net isSpecial] } {
        set signal 1
      }
    }
    if { !$signal } {
      incr count
    }
  }
  return $count
}

# Held passes after the first, up to count of them, labelled prefix first, prefix first+1 and so on, from the given
# violations, the nets that they name and the route report that holds them. Each pass routes again the signal nets
# that the best state's violations name. A pass that ends no better than the best raises the level by one, and a
# better one sets it back to 0. At level n a pass also releases every held net but a clock with a wire within
# ECO_MARKER_HALO * 2^(n-1) um of a marker left, at most 16 times ECO_MARKER_HALO, and runs ECO_RETRY_ITERATIONS *
# (n + 1) rounds, at most 64. A pass that ends worse than the best gives its nets' wires back. Returns the
# violations left and the nets routed.
proc named_passes { violations named report prefix first count } {
  set best $violations
  set carried 0
  set level 0
  set last ""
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
    if { [llength $nets] == 0 && $level == 0 } {
      set level 1
    }
    set halo 0
    set rounds [expr { min(64, $::env(ECO_RETRY_ITERATIONS) * ($level + 1)) }]
    if { $level > 0 } {
      set halo [expr { $::env(ECO_MARKER_HALO) * (1 << (min($level, 5) - 1)) }]
    }
    # The router repeats itself on the same nets and rounds
    set setting [list $nets $halo $rounds $report]
    if { $setting == $last } {
      puts "eco: held route $prefix$pass would repeat the one before it, so the passes end"
      break
    }
    set last $setting
    set windows /dev/null
    if { $level > 0 } {
      set windows [marker_windows $report $halo $prefix$pass]
      puts "eco: held route $prefix$pass also releases the nets within $halo um of the $best markers left"
    }

    # The wires as they stand before the pass
    set before $::env(ECO_REPORTS)/eco_before_$prefix$pass.def
    write_def $before
    lassign [held_pass $nets $prefix$pass $windows $rounds] violations pass_named routed
    if { [llength $routed] == 0 } {
      incr level
      continue
    }
    lappend all_routed {*}$routed
    set kept [fixed_markers $report]
    set total [expr { $violations + $carried + $kept }]
    if { $total <= $best } {
      set carried [expr { $carried + $kept }]
      set named $pass_named
      set report $::env(ECO_REPORTS)/eco_route_drc_$prefix$pass.rpt
      if { $total < $best } {
        set best $total
        set level 0
        continue
      }
    } else {
      restore_wires $routed $before
      puts "eco: held route $prefix$pass ended with $total violations against $best, its nets' wires from before it\
        restored"
    }
    incr level
  }
  return [list $best $all_routed]
}

# Antenna diodes on the nets that the ECO routed
# The ECO's routes get no repair from the flow: on M9n_25 ECO 1's route of lane 3's free-running clock leaf read a
# met3 ratio of 434 against 400 (run record ECO revisions). Each pin that such a net leaves over the ratio gets a
# diode beside it, legalized with every other cell locked, and the net is routed again held. Up to three rounds,
# and a last check after the last route: on the release database ECO 1's second round left one released net over the
# ratio (net409, 418 against 400), which nothing checked. Returns the router violations that the diodes' routes
# leave, which end the rounds, and the diodes' nets.
proc antenna_diodes { routed } {
  set block [ord::get_db_block]
  set reports $::env(ECO_REPORTS)
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set ours [dict create]
  foreach name $routed {
    dict set ours $name 1
  }
  set repaired [list]
  set violations 0
  for { set round 1 } { $round <= 4 && $violations == 0 } { incr round } {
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
    lassign [held_pass [lsort -unique $diode_nets] antenna_$round $cells $::env(ECO_RETRY_ITERATIONS)] \
      violations named routed
    lappend repaired {*}$diode_nets
    # The diodes' route can leave violations of its own (one on ECO 2's test on M9c_25), which no later pass met
    lassign [named_passes $violations $named $reports/eco_route_drc_antenna_$round.rpt antenna_${round}_ 1 \
      [expr { $::env(ECO_ROUTE_PASSES) - 1 }]] violations retried
    foreach name [concat $routed $retried] {
      lappend repaired $name
      dict set ours $name 1
    }
  }
  return [list $violations [lsort -unique $repaired]]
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
  # it could not move. The later passes (named_passes) route again the nets that the violations name, the held
  # ones with them, and their neighbours once the named nets alone stall.
  set cells $::env(ECO_REPORTS)/eco_cells.txt
  set file [open $cells w]
  foreach inst [concat $::eco_cells $::eco_resized] {
    set bounds [$inst getBBox]
    puts $file "[$inst getName] [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]"
  }
  close $file
  set all_nets $nets
  lassign [held_pass $nets 1 $cells $::env(ECO_ROUTE_ITERATIONS)] violations named routed
  # The released nets are the ECO's routes too, and the antenna check below must see them: on the release database
  # ECO 1's first pass released net409, whose new route read 418 against 400 in signoff and went unchecked
  lappend all_nets {*}$routed
  lassign [named_passes $violations $named $::env(ECO_REPORTS)/eco_route_drc_1.rpt "" 2 \
    [expr { $::env(ECO_ROUTE_PASSES) - 1 }]] violations routed
  lappend all_nets {*}$routed
  set nets [lsort -unique $all_nets]
  if { $violations == 0 } {
    lassign [antenna_diodes $nets] violations repaired
    lappend nets {*}$repaired
  }

  set unrouted [list]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if { [$net getWire] == "NULL" && [net_loads $net] > 0 } {
      lappend unrouted $name
    }
  }
  puts "eco: [llength $unrouted] of the ECO's nets without a wire $unrouted"

  # A route left with violations must not look finished, so the revision's database is not written and make stops
  if { $violations > 0 || [llength $unrouted] > 0 } {
    write_db $::env(ECO_REPORTS)/eco_unfinished.odb
    puts "eco: FAILED with $violations router violations and [llength $unrouted] unrouted nets left after the held\
      passes, so no database is written for the revision (the route as it stands is\
      $::env(ECO_REPORTS)/eco_unfinished.odb)"
    exit 1
  }
  write_db $::env(ECO_RESULT_ODB)
  puts "eco: held route clean, [llength $nets] nets routed, database written"
}

# A revision tried in metal alone (ECO_METAL_ONLY = 1) takes the base's spare cells in place of new ones
if { [info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) } {
  source [file join $::eco_dir metal_only.tcl]
}
