# Macro placement of rap in one of three arrangements (FLOORPLAN_ARRANGEMENT = A1, A2 or A3)
#
# A1: link-table column at the west end, four columns of a turned bank above a lane SRAM east of it
# A2: the same columns with the link table in the middle, between lanes 1 and 2
# A3: the link table and the four banks turned along the north edge, the lane SRAMs along the south edge
#     packed to the east with wide channels between them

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
proc place_at { inst x y orient } {
  set x [expr { 0.46 * floor($x / 0.46 + 1e-6) }]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [[$inst getBlock] getCoreArea]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 5 "[$inst getName] lies outside the core"
  }
  puts [format "macro %-40s %-4s x %8.2f y %8.2f" [$inst getName] $orient $x $y]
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
  default {
    utl::error FLW 4 "unknown FLOORPLAN_ARRANGEMENT $arrangement"
  }
}

# Blockages over the channels
# The placer would fill a narrow channel between macros, or a narrow strip between a macro and the core's
# edge, with logic, and global routing then overflows at its mouth. One under 40 um gets a soft blockage,
# which keeps it for wires and repair buffers. The wider channels stay open to logic. The global placer
# counts a capped area as filled, and with the channels capped at half it packed the spine, where the
# route overflows, to a target density of 0.70.
set soft_channel_max [expr { 40 * $dbu }]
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
