# Macro placement of rap in one of the arrangements (FLOORPLAN_ARRANGEMENT)
#
# A1: link-table column at the west end, four columns of a turned bank above a lane SRAM east of it
# A2: the same columns with the link table in the middle, between lanes 1 and 2
# A3: the link table and the four banks turned along the north edge, the lane SRAMs along the south edge
#     packed to the east with wide channels between them
# A4: the lane SRAMs turned in the west around a lane band, the link table and two banks turned along the
#     north edge east of them, two banks upright along the south edge; the logic that joins lanes and
#     banks in a hub channel between the two groups
# A5: as A4 with the link table upright in the south row and three banks turned in the north row, and the
#     completion queues in the hub beside the drainer
# A6: as A4 with the drainer in the hub beside the allocator and the link port, and only the packer among
#     the banks
# A7: the lane SRAMs upright in the west, lifted off the core's top and bottom, around one wide band that
#     holds the lanes' logic and the logic that joins lanes and banks; banks and link table as in A4
# A8: as A4 with bank 2 mirrored, so that its write port (address, controls, masks and the data's near end)
#     faces the hub, where the switch that drives it stands, and its read address faces the gap beside
#     bank 3, near the drainer that drives it
# A9: as A8 with bank 2 a further 20.7 um west, so that the gap beside bank 3 holds both read addresses and
#     both read clocks' wires
set arrangement $::env(FLOORPLAN_ARRANGEMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_ux - $core_lx }]

# Macros by master and path
set lanes {}
set banks {}
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == "sky130_sram_1kbyte_1rw1r_32x256_8" && [string match *u_lane_sram* $name] } {
    lappend lanes $inst
  } elseif { $master == "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *u_bank_sram* $name] } {
    lappend banks $inst
  } elseif { $master == "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *u_link_sram* $name] } {
    lappend links $inst
  }
}
if { [llength $lanes] != 4 || [llength $banks] != 4 || [llength $links] != 1 } {
  utl::error FLW 1 "expected 4 lane SRAMs, 4 bank SRAMs and 1 link SRAM, found\
    [llength $lanes], [llength $banks] and [llength $links]"
}
set link [lindex $links 0]

# Lane and bank numbers are the first index in each path (g_lane[2]... or u_lane2/...).
proc macro_index { inst } {
  if { ![regexp {(\d+)} [$inst getName] -> index] } {
    utl::error FLW 2 "no lane or bank number in [$inst getName]"
  }
  return $index
}
proc by_index { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [macro_index $inst] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  if { [llength [lsort -unique [lmap pair $keyed { lindex $pair 0 }]]] != [llength $insts] } {
    utl::error FLW 3 "lane or bank numbers repeat: [lmap pair $keyed { lindex $pair 0 }]"
  }
  return $sorted
}
set lanes [by_index $lanes]
set banks [by_index $banks]

# Sizes
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr { double([$lane_master getWidth]) / $dbu }]
set lane_height [expr { double([$lane_master getHeight]) / $dbu }]
set bank_master [[lindex $banks 0] getMaster]
set turned_width [expr { double([$bank_master getHeight]) / $dbu }]
set turned_height [expr { double([$bank_master getWidth]) / $dbu }]

# Turned macros get R90, which puts port 0's address, select and clock pins on the bottom edge, toward
# the spine, and port 1's data and clock on the west side. A turned macro on the core's west edge gets
# MXR90 instead, which keeps the bottom edge and turns port 1 east, away from the die's edge. The lane
# SRAMs get MX, which puts their write port, in the one-cycle update loop, toward the spine.
set turned_orient R90
set west_orient MXR90
set lane_orient MX

# x snaps to the site grid (0.46 um), so that every macro's pins sit alike on the vertical tracks.
# In the lanes-west arrangements each macro edge is also set against the global router's 6.9 um grid
# (origin at the die's corner). A cell of that grid that an edge cuts counts only its free part for
# wires, and the pins of that edge are reached through it: the first A4 route overflowed in those cells
# at edges with 0.7 to 1.8 um free. x moves by at most 7 sites so that the worse of the two side
# edges has the most free room. y stays: the turned macros flush with the core's top edge share the
# wide met5 supply straps over their short edges (flow/pdn.tcl), which need their strips in line.
set ::gcell_pitch 6.9
# Free part of the grid cell that a low or high edge cuts. An edge on a grid line leaves its pins
# (1.06 um deep) in a cell that the macro covers whole, which counts as none; more than 6.1 um counts
# as 6.1, since the pins' centres must stay in the cut cell.
proc gcell_free_low { edge } {
  return [expr { min(6.1, fmod($edge + 1e-6, $::gcell_pitch) - 1e-6) }]
}
proc gcell_free_high { edge } {
  set cut [expr { fmod($edge - 1e-6, $::gcell_pitch) + 1e-6 }]
  return [expr { min(6.1, $::gcell_pitch - $cut) }]
}
proc gcell_align { inst x y orient } {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set core [[$inst getBlock] getCoreArea]
  set core_lx [expr { double([$core xMin]) / $dbu }]
  set core_ux [expr { double([$core xMax]) / $dbu }]
  if { [string match *R90 $orient] || [string match *R270 $orient] } {
    set width [expr { double([$master getHeight]) / $dbu }]
  } else {
    set width [expr { double([$master getWidth]) / $dbu }]
  }
  set best_x $x
  set best_free -1.0
  foreach k {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7} {
    set try [expr { $x + 0.46 * $k }]
    if { $try < $core_lx - 1e-6 || $try + $width > $core_ux + 1e-6 } {
      continue
    }
    set free [expr { min([gcell_free_low $try], [gcell_free_high [expr { $try + $width }]]) }]
    if { $free > $best_free + 1e-6 } {
      set best_free $free
      set best_x $try
    }
  }
  return [list $best_x $y]
}

# Move in y that puts a turned macro's met4 side pins on the met3 tracks, and the track pitch, in database
# units; 0 for a macro with no such pins or with them on the tracks
proc track_shift { inst } {
  set block [$inst getBlock]
  set met3 [[[$inst getDb] getTech] findLayer met3]
  set met4 [[[$inst getDb] getTech] findLayer met4]
  lassign [[$block findTrackGrid $met3] getGridPatternY 0] origin count pitch
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] != [$box xMin] && [$pin xMax] != [$box xMax] } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] == $met4 } {
          set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
          set off [expr { ($centre - $origin) % $pitch }]
          return [expr { $off == 0 ? 0 : [list [expr { -$off }] $pitch] }]
        }
      }
    }
  }
  return 0
}

proc place_at { inst x y orient } {
  set x [expr { 0.46 * floor($x / 0.46 + 1e-6) }]
  if { [lsearch {A4 A5 A6 A7 A8 A9} $::env(FLOORPLAN_ARRANGEMENT)] >= 0 } {
    lassign [gcell_align $inst $x $y $orient] x y
  }
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  set core [[$inst getBlock] getCoreArea]

  # Side pins on the met3 tracks
  # A turned SRAM's side pins on met4 stand at the met3 pitch (0.68 um), but 0.15 um off the tracks when the
  # macro is flush with the core's edge. The via from met3 at a pin's end then overhung the pin toward its
  # neighbour, and the last router violations of the 25% route lay at the dense address pins. The macro
  # moves by less than a track, away from the core's edge.
  set shift [track_shift $inst]
  if { $shift != 0 } {
    set box [$inst getBBox]
    set pitch [lindex $shift 1]
    set shift [lindex $shift 0]
    if { [$box yMax] + $shift > [$core yMax] } {
      set shift [expr { $shift - $pitch }]
    } elseif { [$box yMin] + $shift < [$core yMin] } {
      set shift [expr { $shift + $pitch }]
    }
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr { $location_y + $shift }]
    set y [expr { double($location_y + $shift) / $dbu }]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 5 "[$inst getName] lies outside the core"
  }
  puts [format "macro %-40s %-4s x %8.2f y %8.2f" [$inst getName] $orient $x $y]
}

# Side of a macro that a group of its pins faces, from the pins' centre against the macro's centre
proc pin_side { inst pattern } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { ![string match $pattern [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 6 "no pin $pattern on [$inst getName]"
  }
  set dx [expr { ($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX] }]
  set dy [expr { ($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY] }]
  if { abs($dx) > abs($dy) } {
    return [expr { $dx > 0 ? "E" : "W" }]
  }
  return [expr { $dy > 0 ? "N" : "S" }]
}

# Place a macro turned (R90 family) or upright (R0 family) so that each pin group faces its side
proc place_facing { inst x y turned wants } {
  set orients [expr { $turned ? {R90 R270 MXR90 MYR90} : {R0 R180 MX MY} }]
  foreach orient $orients {
    $inst setOrient $orient
    $inst setLocation 0 0
    set met 1
    dict for {pattern side} $wants {
      if { [pin_side $inst $pattern] != $side } {
        set met 0
        break
      }
    }
    if { $met } {
      place_at $inst $x $y $orient
      return
    }
  }
  utl::error FLW 7 "no orientation of [$inst getName] puts its pins on the sides $wants"
}

set north_y [expr { $core_uy - $turned_height }]
set south_y $core_ly

switch $arrangement {
  A1 - A2 {
    set column_width [expr { max($lane_width, $turned_width) }]
    if { $arrangement == "A1" } {
      set columns [list link 0 1 2 3]
    } else {
      set columns [list 0 1 link 2 3]
    }
    set used [expr { $turned_width + 4 * $column_width }]
    set gap [expr { ($core_width - $used) / 4.0 }]
    set x $core_lx
    foreach column $columns {
      if { $column == "link" } {
        place_at $link $x $north_y [expr { $x == $core_lx ? $west_orient : $turned_orient }]
        set x [expr { $x + $turned_width + $gap }]
      } else {
        set bank_x [expr { $x + ($column_width - $turned_width) / 2.0 }]
        place_at [lindex $banks $column] $bank_x $north_y $turned_orient
        place_at [lindex $lanes $column] $x $south_y $lane_orient
        set x [expr { $x + $column_width + $gap }]
      }
    }
  }
  A3 {
    set gap [expr { ($core_width - 5 * $turned_width) / 4.0 }]
    set x $core_lx
    foreach inst [concat [list $link] $banks] {
      place_at $inst $x $north_y [expr { $x == $core_lx ? $west_orient : $turned_orient }]
      set x [expr { $x + $turned_width + $gap }]
    }

    # Lane SRAMs packed against the east edge, leaving the south-west corner to the ingest logic
    set lane_channel 100.0
    set x [expr { $core_ux - $lane_width }]
    foreach inst [lreverse $lanes] {
      place_at $inst $x $south_y $lane_orient
      set x [expr { $x - $lane_width - $lane_channel }]
    }
  }
  A4 - A5 - A6 - A7 - A8 - A9 {
    if { $arrangement == "A7" } {
      # Lanes: two columns of upright lane SRAMs in the west. Read data faces a channel along the core's top
      # or bottom, write data the band between the rows, and the write addresses face each other across the
      # gap between the columns. The band is then about 377 um tall at 46%, against 254 um between turned
      # lanes, and it holds the lanes' logic and the hub's in one region.
      # The lift is three cells of the global router's grid (20.7 um), so that the south lanes' inner edges
      # cut their grid cells where those of lanes flush with the core's bottom did.
      set lift 20.7
      set column_gap 30.0

      # The first column stands a strip off the core's west edge rather than flush with it, because the grid
      # alignment in place_at moves a macro by up to 3.2 um, and a macro must be flush or 14 um away.
      set west_strip 20.7
      set column_a [expr { $core_lx + $west_strip }]
      set column_b [expr { $column_a + $lane_width + $column_gap }]
      set north_y [expr { $core_uy - $lift - $lane_height }]
      set south_y [expr { $core_ly + $lift }]
      place_facing [lindex $lanes 0] $column_a $north_y 0 {dout1* N din0* S addr0* E}
      place_facing [lindex $lanes 1] $column_a $south_y 0 {dout1* S din0* N addr0* E}
      place_facing [lindex $lanes 2] $column_b $north_y 0 {dout1* N din0* S addr0* W}
      place_facing [lindex $lanes 3] $column_b $south_y 0 {dout1* S din0* N addr0* W}
    } else {
      # Lanes: two columns of turned lane SRAMs in the west, flush with the core's top and bottom, with the
      # lane band between the rows. Read data faces the outer channels and write data the channel between
      # the columns, where both columns' write ports meet.
      set lane_width [expr { $lane_height }]
      set lane_tall [expr { double([$lane_master getWidth]) / $dbu }]
      set west_channel 60.0
      set lane_channel 80.0
      set column_a [expr { $core_lx + $west_channel }]
      set column_b [expr { $column_a + $lane_width + $lane_channel }]
      set lane_top [expr { $core_uy - $lane_tall }]
      place_facing [lindex $lanes 0] $column_a $lane_top 1 {dout1* W din0* E addr0* S}
      place_facing [lindex $lanes 1] $column_a $core_ly 1 {dout1* W din0* E addr0* N}
      place_facing [lindex $lanes 2] $column_b $lane_top 1 {dout1* E din0* W addr0* S}
      place_facing [lindex $lanes 3] $column_b $core_ly 1 {dout1* E din0* W addr0* N}
    }

    # Banks and link table east of the hub channel: three turned macros along one edge and two upright
    # ones along the other, lifted off the edge by a channel for the read data. The upright ones end
    # 20 um short of the core's east edge, and the hub takes what remains between the lanes and them.
    set upright_width [expr { double([$bank_master getWidth]) / $dbu }]
    set upright_height [expr { double([$bank_master getHeight]) / $dbu }]
    set edge_channel 22.08
    set east_channel 20.0
    set upright_gap 20.0
    set east_x [expr { $core_ux - $east_channel - 2 * $upright_width - $upright_gap }]
    set turned_gap [expr { ($core_ux - $east_x - 3 * $turned_width) / 3.0 }]

    if { $arrangement == "A5" } {
      set turned_row [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2]]
      set upright_row [list $link [lindex $banks 3]]
    } else {
      set turned_row [list $link [lindex $banks 0] [lindex $banks 1]]
      set upright_row [list [lindex $banks 2] [lindex $banks 3]]
    }

    # Along the turned row the read data of neighbours face each other, then the write data, so each
    # channel carries one port of two macros. The address and port 0 clock face the spine.
    set turned_y [expr { $core_uy - $turned_height }]
    set upright_y [expr { $core_ly + $edge_channel }]
    set spine_side S
    set edge_side S
    set away_side N
    set x $east_x
    set sides { {din0* W dout1* E} {dout1* W din0* E} {din0* W dout1* E} }
    foreach inst $turned_row pins $sides {
      place_facing $inst $x $turned_y 1 [dict merge $pins [list addr0* $spine_side]]
      set x [expr { $x + $turned_width + $turned_gap }]
    }
    # A9 widens the gap between the upright banks by three cells of the global router's grid. On A8 at 28% the
    # global route took bank 2's read clock 1.9 mm round the 20.7 um gap, which both banks' read addresses line.
    set widen [expr { $arrangement == "A9" ? 20.7 : 0.0 }]
    set x [expr { $east_x - $widen }]
    foreach inst $upright_row {
      set wants [list dout1* $edge_side din0* $away_side]
      if { [lsearch {A8 A9} $arrangement] >= 0 && $inst == [lindex $banks 2] } {
        # Bank 2's write address and controls on its west side, by the hub, rather than in the 20 um gap
        # beside bank 3, whose read address stands on the gap's other side. On A4 at 28% the global route
        # overflowed in the band above that gap, where bank 2's write port, bank 3's read address and the
        # SRAM input buffers of both meet the drainer's read registers (run record Outline walk-down).
        lappend wants addr0* W
      }
      place_facing $inst $x $upright_y 0 $wants
      set x [expr { $x + $upright_width + $upright_gap + $widen }]
      set widen 0.0
    }
  }
  default {
    utl::error FLW 4 "unknown FLOORPLAN_ARRANGEMENT $arrangement"
  }
}

# Blockages over the channels
# The placer would fill a narrow channel between macros, or a narrow strip between a macro and the core's
# edge, with logic, and global routing then overflows at its mouth. One under 90 um gets a soft blockage,
# which keeps it for wires and repair buffers. With the limit at 40 um, the lanes-west route at 30%
# overflowed at the mouths of the 80 um channel between the lane columns and the 52 um channels between
# the turned banks, which held logic. The wider channels stay open to logic. The global placer counts a
# capped area as filled, and with the channels capped at half it packed the spine, where the route
# overflows, to a target density of 0.70.
set soft_channel_max [expr { 90 * $dbu }]
proc soft_blockage { block lx ly ux uy } {
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setSoft
  set dbu [$block getDbUnitsPerMicron]
  puts [format "soft blockage %8.2f %8.2f %8.2f %8.2f" [expr { double($lx) / $dbu }] \
    [expr { double($ly) / $dbu }] [expr { double($ux) / $dbu }] [expr { double($uy) / $dbu }]]
}
set macros [concat $lanes $banks [list $link]]
foreach left $macros {
  set left_box [$left getBBox]
  set nearest [$core xMax]
  foreach right $macros {
    set right_box [$right getBBox]
    if { [$right_box xMin] >= [$left_box xMax] && [$right_box yMin] < [$left_box yMax] && [$right_box yMax] > [$left_box yMin] } {
      set nearest [expr { min($nearest, [$right_box xMin]) }]
    }
  }
  set overlap_ly [$left_box yMin]
  set overlap_uy [$left_box yMax]
  set gap [expr { $nearest - [$left_box xMax] }]
  if { $gap > $dbu && $gap < $soft_channel_max } {
    soft_blockage $block [$left_box xMax] $overlap_ly $nearest $overlap_uy
  }

  # Strip between a macro and the core's west edge
  set west_gap [expr { [$left_box xMin] - [$core xMin] }]
  set covered 0
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other_box xMax] <= [$left_box xMin] && [$other_box yMin] < [$left_box yMax] && [$other_box yMax] > [$left_box yMin] } {
      set covered 1
    }
  }
  if { !$covered && $west_gap > $dbu && $west_gap < $soft_channel_max } {
    soft_blockage $block [$core xMin] $overlap_ly [$left_box xMin] $overlap_uy
  }
}

# Unit fences
if { [lsearch {A4 A5 A6 A7 A8 A9} $arrangement] >= 0 && $::env(UNIT_FENCES) != "none" } {
  source $::env(FLOW_DIR)/fences.tcl
}
