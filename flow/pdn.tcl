# Power grid of rap: met1 rails, met4 and met5 straps, macro grids for upright and turned SRAMs

# Supply nets
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr { double([[$block getCoreArea] yMin]) / $dbu }]
set core_uy [expr { double([[$block getCoreArea] yMax]) / $dbu }]

# Supply strips of the turned SRAMs
# Turned by 90 degrees, an SRAM's met4 supply pins become horizontal strips near its short edges, parallel
# to met5: at each short edge a vssd1 strip and a vccd1 strip 1.66 um apart. Each such pair gets a pair of
# met5 straps laid over it, 8 um wide and widened away from each other, since they feed every macro of the
# row. The pair is one stripe, since pdngen keeps straps of separate stripes 3.4 um apart.
set wide_strap 8.0
set strips {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch {R90 R270 MXR90 MYR90} [$inst getOrient]] < 0 } {
    continue
  }

  # Turned by R90 or MXR90 a pin's x becomes its height above the macro's bottom, by R270 or MYR90 its
  # depth below the top, and a vertical strip becomes horizontal.
  set macro_ly [expr { double([[$inst getBBox] yMin]) / $dbu }]
  set macro_uy [expr { double([[$inst getBBox] yMax]) / $dbu }]
  set from_bottom [expr { [lsearch {R90 MXR90} [$inst getOrient]] >= 0 }]
  foreach mterm [$master getMTerms] {
    if { [lsearch {POWER GROUND} [$mterm getSigType]] < 0 } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != "met4" || [$box getDX] >= [$box getDY] } {
          continue
        }
        set pin_lx [expr { double([$box xMin]) / $dbu }]
        set pin_ux [expr { double([$box xMax]) / $dbu }]
        if { $from_bottom } {
          lappend strips [list [format %.3f [expr { $macro_ly + $pin_lx }]] [format %.3f [expr { $macro_ly + $pin_ux }]] [$mterm getName]]
        } else {
          lappend strips [list [format %.3f [expr { $macro_uy - $pin_ux }]] [format %.3f [expr { $macro_uy - $pin_lx }]] [$mterm getName]]
        }
      }
    }
  }
}

# Pairs of neighbouring strips of the two nets, lower one first
set strips [lsort -real -index 0 [lsort -unique $strips]]
set pairs {}
for { set i 0 } { $i < [llength $strips] - 1 } { incr i } {
  lassign [lindex $strips $i] lower_ly lower_uy lower_net
  lassign [lindex $strips [expr { $i + 1 }]] upper_ly upper_uy upper_net
  if { $lower_net != $upper_net && $upper_ly - $lower_uy < 3.0 } {
    lappend pairs [list $lower_uy $upper_ly $lower_net]
    incr i
  }
}

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# Wide met5 pairs on the turned rows. A strap's offset is that of its centre line from the core's bottom.
foreach pair $pairs {
  lassign $pair lower_uy upper_ly lower_net
  set first [expr { $lower_net == "vccd1" ? "POWER" : "GROUND" }]
  add_pdn_stripe -grid core -layer met5 -width $wide_strap -spacing [expr { $upper_ly - $lower_uy }] \
    -offset [expr { $lower_uy - $wide_strap / 2.0 - $core_ly }] -pitch [expr { 4 * $wide_strap }] \
    -number_of_straps 1 -starts_with $first -allow_out_of_core
  puts [format "turned-row straps %s %.3f to %.3f, then %.3f to %.3f" $lower_net \
    [expr { $lower_uy - $wide_strap }] $lower_uy $upper_ly [expr { $upper_ly + $wide_strap }]]
}

# Regular met5 straps, 1.6 um at 27.2 um, with any that would come within 3.4 um of a wide pair left out
for { set y [expr { $core_ly + 13.6 }] } { $y < $core_uy - 1.6 } { set y [expr { $y + 13.6 }] } {
  set clear 1
  foreach pair $pairs {
    lassign $pair lower_uy upper_ly
    if { $y + 0.8 > $lower_uy - $wide_strap - 3.4 && $y - 0.8 < $upper_ly + $wide_strap + 3.4 } {
      set clear 0
    }
  }
  if { $clear } {
    set net [expr { round(($y - $core_ly) / 13.6) % 2 ? "vccd1" : "vssd1" }]
    add_pdn_stripe -grid core -layer met5 -nets $net -width 1.6 -offset [expr { $y - $core_ly }] \
      -pitch 27.2 -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids
# The upright lane SRAMs have vertical met4 supply pins, which the met5 straps cross. The turned ones
# meet the wide straps above.
set sram_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -cells $sram_masters -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_upright -layers {met4 met5}

define_pdn_grid -name macro_turned -voltage_domains CORE -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {met4 met5}
