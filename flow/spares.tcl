# Spare cells for metal-only changes
#
# Each cluster stands beside the registers of a unit that late changes touch, and a few buffers stand halfway along
# the nets between the allocator and each lane and between the drainer and the packer. Gate inputs and flop data
# inputs are tied low, gate outputs stay open. The flops are clocked from the unit's free-running root, reset with
# the unit and stitched into the chains by the next scan_stitch, since a metal-only change can add neither a tree
# sink nor a chain member. Gates and ties are dont_touch. The flops stay free, since a dont_touch flop stops the
# tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Contents
set common {inv_1 4 inv_4 2 nand2_1 4 nand2_4 1 nor2_1 4 nor2_4 1 xor2_1 3 mux2_1 3 mux2_4 1 a21oi_1 2 o21ai_1 2
  buf_2 1 buf_4 1 diode_2 4}
# ECO 2 took 16 muxes, 20 NAND gates (as ANDs) and 11 to 16 buffers in each lane, so each quantizer holds that much
# with its lane's update cluster
set quantizer_extra {xor2_1 4 mux2_1 8 nand2_1 10 nor2_1 2 buf_2 6 buf_4 6}
set midpoint {buf_4 1 buf_8 1 buf_12 1 inv_2 1 diode_2 2}
set flop_master sdfrbp_1
set ties_per_cell 8

# Clusters: name, registers that place it, contents, flops, clock port, registers whose reset the flops share
# The register block's flops are on reg_clk, so they share the reset of its reg_clk registers, not that of its
# counters on clk: with the counters' reset they made three reset crossings from clk on the first route of release 1.5.
set clusters [list \
  allocator {^u_allocator\.} [concat $common buf_8 1] 4 clk {^u_allocator\.} \
  drainer {^u_drainer\.} [concat $common buf_8 1] 3 clk {^u_drainer\.} \
  packer {^u_packer\.} [concat $common buf_8 1] 3 clk {^u_packer\.} \
  switch {^(u_bank_switch\.|bank_write)} $common 3 clk {^(u_bank_switch\.|bank_write)} \
  regs {^u_regs\.} $common 3 reg_clk {^u_regs\.(settled|reg_rdata)}]
foreach lane {0 1 2 3} {
  set pipe "^g_lane\\\[$lane\\\]\\.u_well_pipe\\."
  lappend clusters lane${lane}_pipe "${pipe}(s3_|bypass_|read_word)" $common 3 clk $pipe
  lappend clusters lane${lane}_quantizer "${pipe}s2_record\\\[(7|8|9|10|11|12|13)\\\]" \
    [concat $common $quantizer_extra] 2 clk $pipe
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc centroid { block pattern } {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp $pattern [plain_name $inst]] } {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 60 "spares: no register matches $pattern"
  }
  return [list [expr { $x_sum / $count }] [expr { $y_sum / $count }] $count]
}

# Reset of the unit: the nearest register of the pattern with an active-low reset
proc unit_reset { block pattern x0 y0 } {
  set best NULL
  set best_distance -1
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if { $reset == "NULL" || [$reset getNet] == "NULL" || ![regexp $pattern [plain_name $inst]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $x0) + abs($y - $y0) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best [$reset getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Obstacles: macros with their halos, blockages and the ECO site boxes
set core [$block getCoreArea]
set obstacles [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set bounds [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr { $halo == "NULL" ? 0 : [$halo xMax] }]
    lappend obstacles [list [expr { [$bounds xMin] - $margin }] [expr { [$bounds yMin] - $margin }] \
      [expr { [$bounds xMax] + $margin }] [expr { [$bounds yMax] + $margin }]]
  }
}
foreach blockage [$block getBlockages] {
  set bounds [$blockage getBBox]
  lappend obstacles [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
}
set property [odb::dbStringProperty_find $block eco_sites]
foreach box [expr { $property == "NULL" ? {} : [$property getValue] }] {
  lappend obstacles [lrange $box 1 4]
}

# Nearest clear box of the given size to a point, on the row and site grid
proc clear_box { center_x center_y width height } {
  global core obstacles site_width row_height
  for { set ring 0 } { $ring < 60 } { incr ring } {
    set candidates [list]
    for { set dx -$ring } { $dx <= $ring } { incr dx } {
      for { set dy -$ring } { $dy <= $ring } { incr dy } {
        if { max(abs($dx), abs($dy)) != $ring } {
          continue
        }
        set x1 [expr { $center_x - $width / 2 + $dx * $width / 2 }]
        set y1 [expr { $center_y - $height / 2 + $dy * $row_height * 2 }]
        set x1 [expr { [$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width }]
        set y1 [expr { [$core yMin] + (($y1 - [$core yMin]) / $row_height) * $row_height }]
        lappend candidates [list [expr { abs($dx) * $width / 2 + abs($dy) * 2 * $row_height }] $x1 $y1]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x1 y1
      set x2 [expr { $x1 + $width }]
      set y2 [expr { $y1 + $height }]
      if { $x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax] } {
        continue
      }
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        if { $x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        return [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return ""
}

# Cells of a cluster in a box, row by row from its lower left, around the fixed cells (taps). A tie cell keeps one
# site clear on each side, as its padding in the legalizer does (npc.2).
proc pack_cells { block cells box } {
  global site_width
  lassign $box x1 y1 x2 y2
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  set queue $cells
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if { [llength $queue] == 0 } {
      break
    }
    if { [$bounds yMin] < $y1 || [$bounds yMax] > $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2 } {
      continue
    }
    set from [expr { max($x1, [$bounds xMin]) }]
    set to [expr { min($x2, [$bounds xMax]) }]
    set fixed [list]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if { [$inst getPlacementStatus] in {LOCKED FIRM COVER} && [$cell yMin] < [$bounds yMax] \
        && [$cell yMax] > [$bounds yMin] && [$cell xMax] > $from && [$cell xMin] < $to } {
        lappend fixed [list [$cell xMin] [$cell xMax]]
      }
    }
    set x $from
    while { [llength $queue] > 0 } {
      set inst [lindex $queue 0]
      set master [$inst getMaster]
      set pad [expr { [string match *conb* [$master getName]] ? $site_width : 0 }]
      set left [expr { $x + $pad }]
      set right [expr { $left + [$master getWidth] + $pad }]
      if { $right > $to } {
        break
      }
      set blocked 0
      foreach span $fixed {
        lassign $span fixed_left fixed_right
        if { $x < $fixed_right && $right > $fixed_left } {
          set x $fixed_right
          set blocked 1
          break
        }
      }
      if { $blocked } {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$bounds yMin]
      $inst setPlacementStatus FIRM
      set queue [lrange $queue 1 end]
      set x $right
    }
  }
  return [llength $queue]
}

proc new_spare { block master name } {
  set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  if { $cell == "NULL" } {
    utl::error FLW 61 "spares: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if { $inst == "NULL" } {
    utl::error FLW 65 "spares: instance $name exists already"
  }
  return $inst
}

# Tie cells for a list of input pins, each cell ahead of the pins that it ties in the returned order
proc tie_inputs { block prefix pins cells } {
  global ties_per_cell
  set ordered [list]
  set ties [list]
  set index 0
  set pending_cells [list]
  set count 0
  set net NULL
  foreach {inst iterm} $pins {
    if { $count % $ties_per_cell == 0 } {
      set tie [new_spare $block conb_1 ${prefix}_tie_$index]
      set net [odb::dbNet_create $block ${prefix}_tie_${index}_lo]
      $net setSigType SIGNAL
      [$tie findITerm LO] connect $net
      lappend ordered $tie
      lappend ties $tie $net
      incr index
    }
    $iterm connect $net
    if { [lsearch -exact $ordered $inst] < 0 } {
      lappend ordered $inst
    }
    incr count
  }
  foreach inst $cells {
    if { [lsearch -exact $ordered $inst] < 0 } {
      lappend ordered $inst
    }
  }
  return [list $ordered $ties]
}

set made [list]
set held_nets [list]
set flops [list]
set boxes [list]
set places [dict create]

proc place_cluster { name center_x center_y cells rows } {
  global block site_width row_height obstacles boxes
  set sites 0
  foreach inst $cells {
    incr sites [expr { [[$inst getMaster] getWidth] / $site_width + 2 }]
  }
  # Taps and tie padding can leave a box short: it then grows by a fifth
  set left [llength $cells]
  for { set scale 1.3 } { $left > 0 && $scale < 3 } { set scale [expr { $scale * 1.2 }] } {
    set width [expr { int(ceil($sites * $scale / $rows)) * $site_width }]
    set box [clear_box $center_x $center_y $width [expr { $rows * $row_height }]]
    if { $box == "" } {
      utl::error FLW 62 "spares: no room for cluster $name"
    }
    set left [pack_cells $block $cells $box]
  }
  if { $left > 0 } {
    utl::error FLW 63 "spares: $left cells of cluster $name left without a site"
  }
  lappend obstacles $box
  lappend boxes [concat $name $box]
  return $box
}

# Unit clusters
foreach {name pattern contents flop_count clock_port reset_pattern} $clusters {
  lassign [centroid $block $pattern] center_x center_y registers
  dict set places $name [list $center_x $center_y]
  set prefix spare_$name
  set cells [list]
  set pins [list]
  set index 0
  foreach {master count} $contents {
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [new_spare $block $master ${prefix}_${master}_[incr index]]
      lappend cells $inst
      if { $master != "diode_2" } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            lappend pins $inst $iterm
          }
        }
      }
    }
  }

  set clock [[$block findBTerm $clock_port] getNet]
  set reset [unit_reset $block $reset_pattern $center_x $center_y]
  if { $reset == "NULL" } {
    utl::error FLW 64 "spares: no reset register in $name"
  }
  for { set copy 0 } { $copy < $flop_count } { incr copy } {
    set inst [new_spare $block $flop_master ${prefix}_flop_$copy]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset
    lappend pins $inst [$inst findITerm D]
    lappend cells $inst
    lappend flops $inst
  }

  lassign [tie_inputs $block $prefix $pins $cells] ordered ties
  set box [place_cluster $name $center_x $center_y $ordered 4]
  foreach inst $ordered {
    lappend made $inst
  }
  foreach {tie net} $ties {
    lappend held_nets $net
  }
  puts [format "spares: %-16s %3d cells, %d flops, box at (%.1f, %.1f) to (%.1f, %.1f), by %d registers" $name \
    [llength $ordered] $flop_count {*}[lmap value $box { expr { double($value) / $dbu } }] $registers]
}

# Buffers halfway between units
set links [list]
foreach lane {0 1 2 3} {
  lappend links lane${lane}_midpoint allocator lane${lane}_pipe
}
lappend links packer_midpoint drainer packer
foreach {name from to} $links {
  lassign [dict get $places $from] x1 y1
  lassign [dict get $places $to] x2 y2
  set center_x [expr { ($x1 + $x2) / 2 }]
  set center_y [expr { ($y1 + $y2) / 2 }]
  set prefix spare_$name
  set cells [list]
  set pins [list]
  foreach {master count} $midpoint {
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [new_spare $block $master ${prefix}_${master}_$copy]
      lappend cells $inst
      if { $master != "diode_2" } {
        lappend pins $inst [$inst findITerm A]
      }
    }
  }
  lassign [tie_inputs $block $prefix $pins $cells] ordered ties
  set box [place_cluster $name $center_x $center_y $ordered 2]
  foreach inst $ordered {
    lappend made $inst
  }
  foreach {tie net} $ties {
    lappend held_nets $net
  }
  puts [format "spares: %-16s %3d cells, box at (%.1f, %.1f) to (%.1f, %.1f)" $name [llength $ordered] \
    {*}[lmap value $box { expr { double($value) / $dbu } }]]
}

# Supplies first, since global_connect passes over dont_touch cells
global_connect
foreach inst $made {
  if { [lsearch -exact $flops $inst] < 0 } {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
odb::dbStringProperty_create $block spare_clusters $boxes
puts "spares: [llength $made] cells in [llength $boxes] clusters, [llength $flops] flops, [llength $held_nets] tie nets"
