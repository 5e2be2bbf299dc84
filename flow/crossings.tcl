# Signal nets that cross the vertical centre line of the core, from the pins of a placed database, and
# those of them that can only cross within the spine (their pins all lie at or above the south row's top)

read_db $::env(CROSS_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]

# Spine: from the highest top edge of a macro on the core's bottom to the lowest bottom edge of one on its top
set spine_ly [$core yMin]
set spine_uy [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box yMin] - [$core yMin] < 1000 } { set spine_ly [expr { max($spine_ly, [$box yMax]) }] }
    if { [$core yMax] - [$box yMax] < 1000 } { set spine_uy [expr { min($spine_uy, [$box yMin]) }] }
  }
}

set crossing 0
set in_spine 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set west 0
  set east 0
  set low 0
  foreach point $points {
    lassign $point x y
    if { $x < $centre } { set west 1 } else { set east 1 }
    if { $y < $spine_ly } { set low 1 }
  }
  if { $west && $east } {
    incr crossing
    if { !$low } {
      incr in_spine
    }
  }
}
puts [format "crossings: %d signal nets cross x = %.1f um, %d of them with every pin at or above the spine's floor (y = %.1f um)" \
  $crossing [expr { $centre / 1000.0 }] $in_spine [expr { $spine_ly / 1000.0 }]]
