# Free sites for about 60 ECO cells beside the allocator, each lane's update and each pulse-width quantizer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Registers whose centroid places each box. The quantizer has no register of its own, so its box goes by the pulse
# code that it writes (s2_record[13:7]). ECO 1 changes the lane's update: s3_*, the bypass words and the read word.
set groups [list allocator {^u_allocator\.}]
foreach lane {0 1 2 3} {
  lappend groups lane${lane}_update "^g_lane\\\\\\\[$lane\\\\\\\]\\.u_well_pipe\\.(s3_|bypass_|read_word)"
  lappend groups lane${lane}_pulse_quantizer \
    "^g_lane\\\\\\\[$lane\\\\\\\]\\.u_well_pipe\\.s2_record\\\\\\\[(7|8|9|10|11|12|13)\\\\\\\]"
}

# Box size
# Each box holds 60 logic cells of the design's mean width, with a quarter more for the taps inside it and for the
# spread of widths, in six rows.
set widths 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![$master isSequential] && ![string match *tap* [$master getName]] } {
    incr widths [$master getWidth]
    incr cells
  }
}
set mean_sites [expr { double($widths) / $cells / $site_width }]
set rows 6
set box_sites [expr { int(ceil(60 * $mean_sites * 1.25 / $rows)) }]
set box_width [expr { $box_sites * $site_width }]
set box_height [expr { $rows * $row_height }]
puts [format "eco_sites: logic cells %.2f sites wide on average, boxes of %d sites by %d rows (%.1f x %.2f um)" \
  $mean_sites $box_sites $rows [expr { double($box_width) / $dbu }] [expr { double($box_height) / $dbu }]]

# Obstacles: macros with their halos, and the floorplan's blockages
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

# Fixed fill holds the sites, since a placement blockage fails the flow's check of the taps inside it. The fill
# goes with the route's other fill when an ECO runs remove_fillers.
set fill_masters [list]
foreach sites {8 4 2 1} {
  lappend fill_masters $sites [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$sites]
}

set boxes [list]
foreach {unit pattern} $groups {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]] } {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if { $count == 0 } {
    error "eco_sites: no register of $unit"
  }
  set center_x [expr { $x_sum / $count }]
  set center_y [expr { $y_sum / $count }]

  # Nearest clear spot on the row and site grid, in rings of half a box width and two rows
  set placed ""
  for { set ring 0 } { $ring < 40 && $placed == "" } { incr ring } {
    set candidates [list]
    for { set dx -$ring } { $dx <= $ring } { incr dx } {
      for { set dy -$ring } { $dy <= $ring } { incr dy } {
        if { max(abs($dx), abs($dy)) != $ring } {
          continue
        }
        set x1 [expr { $center_x - $box_width / 2 + $dx * $box_width / 2 }]
        set y1 [expr { $center_y - $box_height / 2 + $dy * $row_height * 2 }]
        set x1 [expr { [$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width }]
        set y1 [expr { [$core yMin] + (($y1 - [$core yMin]) / $row_height) * $row_height }]
        lappend candidates [list [expr { abs($dx) * $box_width / 2 + abs($dy) * 2 * $row_height }] $x1 $y1]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x1 y1
      set x2 [expr { $x1 + $box_width }]
      set y2 [expr { $y1 + $box_height }]
      if { $x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax] } {
        continue
      }
      set clear 1
      foreach obstacle [concat $obstacles [lmap entry $boxes { lrange $entry 1 4 }]] {
        lassign $obstacle ox1 oy1 ox2 oy2
        if { $x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set placed [list $x1 $y1 $x2 $y2]
        break
      }
    }
  }
  if { $placed == "" } {
    error "eco_sites: no room for the box of $unit"
  }
  lassign $placed x1 y1 x2 y2
  lappend boxes [list $unit $x1 $y1 $x2 $y2]

  # Fill in each row of the box, around the taps
  set held 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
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
    lappend fixed [list $to $to]
    set x $from
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span left right
      while { $x + $site_width <= $left } {
        set free [expr { ($left - $x) / $site_width }]
        foreach {sites master} $fill_masters {
          if { $sites <= $free } {
            break
          }
        }
        set fill [odb::dbInst_create $block $master eco_site_${unit}_[incr ::eco_site_index]]
        $fill setOrient [$row getOrient]
        $fill setLocation $x [$bounds yMin]
        $fill setPlacementStatus FIRM
        incr x [expr { $sites * $site_width }]
        incr held $sites
      }
      set x [expr { max($x, $right) }]
    }
  }
  puts [format "eco_sites: %-22s %3d sites held at (%.1f, %.1f), %.1f um from the centroid of %d registers" $unit \
    $held [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }] \
    [expr { (abs(($x1 + $x2) / 2 - $center_x) + abs(($y1 + $y2) / 2 - $center_y)) / double($dbu) }] $count]
}

# The boxes stay with the database, where the ECO scripts look for them
odb::dbStringProperty_create $block eco_sites $boxes
global_connect
