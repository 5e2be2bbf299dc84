# Repeaters on the nets that sizing leaves over the slew target
#
# On M9n_25 sign-off read 239 pins over 0.75 ns at ss outside the SRAM pins, on 15 nets. Most are wires of 0.5 to
# 1 mm from a placement repair buffer or an input port to one far register or SRAM pin, with that pin's antenna
# diodes beside it: net17533's far end read 0.853 ns at ss where its buf_12 read 0.096 ns at its own output,
# with 0.210 pF of wire against 0.059 pF of pins. No drive helps a wire's own resistance, so such a net gets a
# repeater halfway along the way from its driver to its farthest pin, and both halves are routed in place with
# the other changed nets. The repeater takes every load, the diodes too, so the driver's half ends at the
# repeater's input, where the antenna rounds after the route add what that half needs. Sourced by
# route_repairs.tcl after route_sizing.tcl, whose procedures and slew target it uses.

set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
# A repeater keeps 10 um from every macro where it can, else 1 um: the 20.7 um gap between the upright banks
# leaves 0.7 um at 10 um from both, and on the 27% outline a wire of 490 um down that gap to a buf_16 at the core's
# bottom (net15376) found no place and read 1.209 ns of slew at ss in signoff.
set repeater_clearances [list [expr { round(10 * [$block getDbUnitsPerMicron]) }] [expr { round(1 * [$block getDbUnitsPerMicron]) }]]
set ::macro_box_sets {}
foreach repeater_clearance $repeater_clearances {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $repeater_clearance }] [expr { [$box yMin] - $repeater_clearance }] \
        [expr { [$box xMax] + $repeater_clearance }] [expr { [$box yMax] + $repeater_clearance }]]
    }
  }
  lappend ::macro_box_sets $boxes
}
set ::macro_boxes [lindex $::macro_box_sets 0]

proc over_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The point at a share of the way along one of the two L-shaped ways, clear of the macros, the middle first, at the
# wider clearance first; else a point round the macros
proc repeater_point { from to } {
  foreach boxes $::macro_box_sets {
    set ::macro_boxes $boxes
    set point [repeater_point_within $from $to]
    if { [llength $point] } {
      set ::macro_boxes [lindex $::macro_box_sets 0]
      return $point
    }
  }
  foreach boxes $::macro_box_sets {
    set ::macro_boxes $boxes
    set point [repeater_point_round $from $to]
    if { [llength $point] } {
      set ::macro_boxes [lindex $::macro_box_sets 0]
      puts [format "route_eco: both L-shaped ways from %.1f, %.1f to %.1f, %.1f um cross a macro; the repeater goes round" \
        [expr { [lindex $from 0] / 1000.0 }] [expr { [lindex $from 1] / 1000.0 }] [expr { [lindex $to 0] / 1000.0 }] \
        [expr { [lindex $to 1] / 1000.0 }]]
      return $point
    }
  }
  set ::macro_boxes [lindex $::macro_box_sets 0]
  return {}
}

# Where both L-shaped ways cross a macro, the route goes round it, and the repeater goes halfway along the shortest way
# round: on a 10 um grid over the ends' box grown by 400 um, with the macros' own boxes blocked, the distances from
# both ends are counted cell by cell, and the point clear of the macros (at the clearance in force) whose larger
# distance is least is taken. On rel15g net18554 ran from a buf_16 below a bank SRAM to its load above it, round
# the macro (302 fF, 2,541 ohm), and read 0.920 ns of slew at ss in sign-off, since neither L-shaped way had a place.
proc grid_distances { start nx ny blocked } {
  set distance [dict create $start 0]
  set queue [list $start]
  set head 0
  while { $head < [llength $queue] } {
    set cell [lindex $queue $head]
    incr head
    lassign [split $cell ,] i j
    set d [expr { [dict get $distance $cell] + 1 }]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr { $i + $di }]
      set nj [expr { $j + $dj }]
      if { $ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny } {
        continue
      }
      set next "$ni,$nj"
      if { [dict exists $distance $next] || [dict exists $blocked $next] } {
        continue
      }
      dict set distance $next $d
      lappend queue $next
    }
  }
  return $distance
}

# The grid cell of a point, as "i,j", clamped to the grid
proc grid_cell { x y xlo ylo step nx ny } {
  return "[expr { max(0, min($nx - 1, ($x - $xlo) / $step)) }],[expr { max(0, min($ny - 1, ($y - $ylo) / $step)) }]"
}

# Whether a point lies in a placement row: a point off the rows (beside a macro flush with the core's edge, or in a
# gap narrower than a row's cut) is legalized far away. On the first route of the ingest change four repeaters took
# points round the macros, the legalizer moved one 202 um, and the router's next pin access stopped on signal 11.
proc in_row { x y } {
  if { ![info exists ::row_spans] } {
    set ::row_spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {y_low spans} $::row_spans {
    foreach span $spans {
      lassign $span x_low x_high y_high
      if { $y >= $y_low && $y < $y_high && $x >= $x_low && $x <= $x_high } {
        return 1
      }
    }
  }
  return 0
}

proc repeater_point_round { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grow [expr { 400 * $units }]
  set step [expr { 10 * $units }]
  set core [$block getCoreArea]
  set xlo [expr { max([$core xMin], min($x1, $x2) - $grow) }]
  set xhi [expr { min([$core xMax], max($x1, $x2) + $grow) }]
  set ylo [expr { max([$core yMin], min($y1, $y2) - $grow) }]
  set yhi [expr { min([$core yMax], max($y1, $y2) + $grow) }]
  set nx [expr { ($xhi - $xlo) / $step + 1 }]
  set ny [expr { ($yhi - $ylo) / $step + 1 }]
  set start [grid_cell $x1 $y1 $xlo $ylo $step $nx $ny]
  set end [grid_cell $x2 $y2 $xlo $ylo $step $nx $ny]
  # Blocked: the macros' own boxes (the narrowest clearance); clear: outside the boxes in force
  set kept $::macro_boxes
  set ::macro_boxes [lindex $::macro_box_sets end]
  set blocked [dict create]
  for { set i 0 } { $i < $nx } { incr i } {
    for { set j 0 } { $j < $ny } { incr j } {
      if { [over_macro [expr { $xlo + $i * $step + $step / 2 }] [expr { $ylo + $j * $step + $step / 2 }]] } {
        dict set blocked "$i,$j" 1
      }
    }
  }
  set ::macro_boxes $kept
  dict unset blocked $start
  dict unset blocked $end
  set from_start [grid_distances $start $nx $ny $blocked]
  set from_end [grid_distances $end $nx $ny $blocked]
  set best {}
  set best_key {}
  dict for {cell d1} $from_start {
    if { ![dict exists $from_end $cell] } {
      continue
    }
    set d2 [dict get $from_end $cell]
    set key [list [expr { max($d1, $d2) }] [expr { $d1 + $d2 }]]
    if { [llength $best_key] && ([lindex $key 0] > [lindex $best_key 0]
      || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] >= [lindex $best_key 1])) } {
      continue
    }
    lassign [split $cell ,] i j
    set x [expr { $xlo + $i * $step + $step / 2 }]
    set y [expr { $ylo + $j * $step + $step / 2 }]
    if { [over_macro $x $y] || ![in_row $x $y] } {
      continue
    }
    set best [list $x $y]
    set best_key $key
  }
  return $best
}

proc repeater_point_within { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr { $x2 - $x1 }]
  set dy [expr { $y2 - $y1 }]
  set length [expr { abs($dx) + abs($dy) }]
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
    set along [expr { $share * $length }]
    foreach order {xy yx} {
      set first [expr { $order == "xy" ? abs($dx) : abs($dy) }]
      if { $along <= $first } {
        set step $along
        set rest 0
      } else {
        set step $first
        set rest [expr { $along - $first }]
      }
      if { $order == "xy" } {
        set x [expr { round($x1 + ($dx < 0 ? -$step : $step)) }]
        set y [expr { round($y1 + ($dy < 0 ? -$rest : $rest)) }]
      } else {
        set y [expr { round($y1 + ($dy < 0 ? -$step : $step)) }]
        set x [expr { round($x1 + ($dx < 0 ? -$rest : $rest)) }]
      }
      if { ![over_macro $x $y] } {
        return [list $x $y]
      }
    }
  }
  return {}
}

# A name that no instance or net has yet, from the given stem and count
proc free_repeater_name { stem count } {
  set block [ord::get_db_block]
  while { [$block findInst ${stem}_$count] != "NULL" || [$block findNet ${stem}_${count}_net] != "NULL" } {
    incr count
  }
  return ${stem}_$count
}

set_case_analysis 0 [get_ports {test_mode scan_en}]
set repeater_nets [dict create]
set clock_repeater_nets [dict create]
foreach name [limit_pins $slew_target] {
  set net [pin_net $name]
  if { $net == "" } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { $db_net != "NULL" && [$db_net getSigType] == "SIGNAL" } {
    dict set repeater_nets [$db_net getName] $db_net
  } elseif { $db_net != "NULL" && [$db_net getSigType] == "CLOCK" } {
    dict set clock_repeater_nets [$db_net getName] $db_net
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

set repeaters {}
dict for {net_name net} $repeater_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set ports [$net getBTerms]
  if { [llength $driver] == 1 && [llength $ports] == 0 } {
    set inst [[lindex $driver 0] getInst]
    if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
      puts "route_eco: $net_name left without a repeater (driven by [$inst getName])"
      continue
    }
    set from [box_centre [[lindex $driver 0] getBBox]]
  } elseif { [llength $driver] == 0 && [llength $ports] == 1 && [[lindex $ports 0] getIoType] == "INPUT" } {
    set from [box_centre [[lindex [[lindex $ports 0] getBPins] 0] getBBox]]
  } else {
    puts "route_eco: $net_name left without a repeater ([llength $driver] drivers, [llength $ports] ports)"
    continue
  }

  # The farthest load that is not a diode
  set far {}
  set far_length -1
  foreach iterm $loads {
    if { [string match *diode* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x y
    set length [expr { abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) }]
    if { $length > $far_length } {
      set far [list $x $y]
      set far_length $length
    }
  }
  set point [expr { [llength $far] ? [repeater_point $from $far] : {} }]
  if { [llength $point] == 0 } {
    puts "route_eco: $net_name left without a repeater (no place clear of the macros)"
    continue
  }

  set name [free_repeater_name route_eco_repeater [llength $repeaters]]
  set cell [odb::dbInst_create $block $repeater_master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType SIGNAL
  # A dont_touch load (an SRAM input's own buffer, a read-capture delay cell) refuses the move, so it is freed for it
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out_net
    $load setDoNotTouch $held
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out_net
  $cell setLocation [lindex $point 0] [lindex $point 1]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  lappend repeaters $cell
  dict set changed_nets $net_name $net
  dict set changed_nets [$out_net getName] $out_net
  puts [format "route_eco: %s gets %s at %.1f, %.1f um, %.0f um from its driver to its farthest pin, %d loads moved" \
    $net_name $name [expr { [lindex $point 0] / 1000.0 }] [expr { [lindex $point 1] / 1000.0 }] \
    [expr { $far_length / 1000.0 }] [llength $loads]]
}
puts "route_eco: [llength $repeaters] repeaters on [dict size $repeater_nets] nets over [format %.3f $slew_target] ns at ss"

# Clock nets
# On the release run's database 18 pins of lane 1's cloned gate's root net read 0.766 to 0.775 ns at ss in
# sign-off: its clkbuf_16 drives 16 clkbuf_16 within 150 um and, 790 um away, one split buffer for a single
# register, whose wire is about half the net's load. A repeater there must not put a stage ahead of the near
# leaves, so on a clock net it takes only the far branch: the loads more than half the farthest load's way from
# the driver and over far_clock away, with the diodes beyond that point, and only where they are at most a
# quarter of the net's loads. It is a clkbuf_16 halfway along the way to the farthest of them. The far
# registers gain its delay and lose the long wire's; the near leaves gain from the lighter net.
set clock_repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set far_clock [expr { round(300 * [$block getDbUnitsPerMicron]) }]
set clock_repeaters {}
dict for {net_name net} $clock_repeater_nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength [$net getBTerms]] > 0 } {
    puts "route_eco: clock net $net_name left without a repeater (no driving cell)"
    continue
  }
  if { [regexp {^clock_(pin|west_[0-9]+|east_[0-9]+|tap_.*)$} [[$driver getInst] getName]] } {
    # A stage on the trunk or at a tap would move a whole unit's registers
    puts "route_eco: clock net $net_name left without a repeater (trunk or tap)"
    continue
  }
  set from [box_centre [$driver getBBox]]
  set loads {}
  set far_length -1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x y
    set length [expr { abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) }]
    set diode [string match *diode* [[[$iterm getInst] getMaster] getName]]
    lappend loads [list $iterm $length $diode $x $y]
    if { !$diode && $length > $far_length } {
      set far_length $length
      set far [list $x $y]
    }
  }
  set threshold [expr { max($far_clock, $far_length / 2) }]
  set far_loads {}
  set far_count 0
  set count 0
  foreach load $loads {
    lassign $load iterm length diode
    incr count [expr { !$diode }]
    if { $length > $threshold } {
      lappend far_loads $iterm
      incr far_count [expr { !$diode }]
    }
  }
  if { $far_count == 0 || 4 * $far_count > $count } {
    puts [format "route_eco: clock net %s left without a repeater (%d of its %d loads beyond %.0f um)" $net_name \
      $far_count $count [expr { $threshold / 1000.0 }]]
    continue
  }
  set point [repeater_point $from $far]
  if { [llength $point] == 0 } {
    puts "route_eco: clock net $net_name left without a repeater (no place clear of the macros)"
    continue
  }
  set name [free_repeater_name route_eco_clock_repeater [llength $clock_repeaters]]
  set cell [odb::dbInst_create $block $clock_repeater_master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out_net
  $cell setLocation [lindex $point 0] [lindex $point 1]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  lappend clock_repeaters $cell
  dict set changed_nets $net_name $net
  dict set changed_nets [$out_net getName] $out_net
  puts [format "route_eco: clock net %s gets %s at %.1f, %.1f um for its %d loads beyond %.0f um (farthest %.0f um)" \
    $net_name $name [expr { [lindex $point 0] / 1000.0 }] [expr { [lindex $point 1] / 1000.0 }] $far_count \
    [expr { $threshold / 1000.0 }] [expr { $far_length / 1000.0 }]]
}
puts "route_eco: [llength $clock_repeaters] repeaters on [dict size $clock_repeater_nets] clock nets over [format %.3f $slew_target] ns at ss"

# SRAM outputs near their capacitance limit
# The SRAMs' outputs allow 27.56 fF, and a net that a macro drives has no driver to size or repeater halfway. On the
# 27% outline lane 3's dout1[19], 128 um to its read-capture delay cell with one diode, read
# 28.97 fF in signoff against 26.14 fF here, 11% more. An output over 85% of its limit gets a buf_2 beside
# its pin, just outside the macro's edge, which takes every load; the pin then drives a short stub and one input.
set output_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set output_buffers {}
# Each macro's output limit: the smallest max_capacitance of its Liberty view (pF)
set output_limits [dict create]
foreach liberty $::env(ADDITIONAL_LIBS) {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text]
  set smallest {}
  foreach {match value} $values {
    if { $smallest == {} || $value < $smallest } {
      set smallest $value
    }
  }
  if { $smallest == {} } {
    utl::error FLW 62 "route_eco: no max_capacitance in $liberty"
  }
  dict set output_limits [regsub {_TT_1p8V_25C$} [file rootname [file tail $liberty]] {}] $smallest
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $output_limits $master_name] } {
      continue
    }
    set limit [dict get $output_limits $master_name]
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance: *(?:[0-9.e-]+-)?([0-9.e]+)\s} $text -> net_cap] } {
      utl::error FLW 61 "route_eco: no total capacitance for the net of [get_full_name $pin]"
    }
    if { $net_cap <= 0.85 * $limit } {
      continue
    }
    # Beside the pin, 3 um outside the macro edge that the pin lies on
    lassign [box_centre [$iterm getBBox]] x y
    set gaps [list [expr { $x - [$macro_box xMin] }] [expr { [$macro_box xMax] - $x }] \
      [expr { $y - [$macro_box yMin] }] [expr { [$macro_box yMax] - $y }]]
    set side [lsearch -exact $gaps [lindex [lsort -integer $gaps] 0]]
    set out 3000
    switch $side {
      0 { set x [expr { [$macro_box xMin] - $out - [$output_buffer_master getWidth] }] }
      1 { set x [expr { [$macro_box xMax] + $out }] }
      2 { set y [expr { [$macro_box yMin] - $out - [$output_buffer_master getHeight] }] }
      3 { set y [expr { [$macro_box yMax] + $out }] }
    }
    set name [free_repeater_name route_eco_output_buffer [llength $output_buffers]]
    set cell [odb::dbInst_create $block $output_buffer_master $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType SIGNAL
    set moved 0
    foreach load [$net getITerms] {
      if { $load == $iterm || ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      set held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $load disconnect
      $load connect $out_net
      $load_inst setDoNotTouch $held
      incr moved
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    lappend output_buffers $cell
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$out_net getName] $out_net
    puts [format "route_eco: %s at %.1f of %.1f fF gets %s at %.1f, %.1f um, %d loads moved" [get_full_name $pin] \
      [expr { $net_cap * 1000 }] [expr { $limit * 1000 }] $name [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $moved]
  }
}
puts "route_eco: [llength $output_buffers] buffers beside SRAM outputs over 85% of their capacitance limit"
