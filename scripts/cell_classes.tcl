# Cell area by class: what synthesis made (with its scan swap and resizing apart), and what each later step added

read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu) }]
}

# Classes by the names that the flow's steps give their cells
set classes {
  spares      {^spare_}
  taps        {^(TAP|PHY|tap|WELLTAP)_}
  tree        {^(clkbuf|clkinv|clkload|cts|sram_clock|clock_)}
  hold        {^hold}
  inputs      {^sram_input}
  diodes      {^ANTENNA}
  ports       {^(input|output)\d+$}
  repair      {^(rebuffer|split|wire|max_length|fanout|place|load_slew|buffer|gate|rsz|net)\d*}
  fill        {^(FILLER|DECAP|fill)}
}
set order {synthesized scan sizing spares taps tree hold inputs diodes ports repair fill other}
foreach class $order {
  set count($class) 0
  set sum($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found ""
  if { [regexp {^_\d+_$} $name] || [regexp {\$_} $name] || [regexp {^(g_lane|g_bank|u_|bank_write)} $name] } {
    set found synthesized
  } else {
    dict for {class pattern} $classes {
      if { [regexp $pattern $name] } {
        set found $class
        break
      }
    }
  }
  if { $found == "" } {
    set found other
  }
  incr count($found)
  set sum($found) [expr { $sum($found) + [area $master] }]

  # A scan flop's area over its plain twin counts as scan
  if { $found == "synthesized" && [regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_(\d)$} [$master getName] -> plain drive] } {
    set twin [$db findMaster "sky130_fd_sc_hd__${plain}_$drive"]
    if { $twin != "NULL" } {
      set sum(scan) [expr { $sum(scan) + [area $master] - [area $twin] }]
      set sum(synthesized) [expr { $sum(synthesized) - [area $master] + [area $twin] }]
    }
  }
}

# Resizing: the synthesized cells against the synthesis stage's own area
if { [info exists ::env(CLASS_SYNTH_AREA)] && $::env(CLASS_SYNTH_AREA) != "" } {
  set sum(sizing) [expr { $sum(synthesized) - $::env(CLASS_SYNTH_AREA) }]
  set sum(synthesized) $::env(CLASS_SYNTH_AREA)
}
set total 0.0
foreach class $order {
  set total [expr { $total + ($class == "fill" ? 0 : $sum($class)) }]
}
puts [format "classes %-12s %8s %12s" class cells "area (um2)"]
foreach class $order {
  puts [format "classes %-12s %8s %12.0f" $class [expr { $class == "scan" || $class == "sizing" ? "-" : $count($class) }] $sum($class)]
}
puts [format "classes %-12s %8s %12.0f" "total" "" $total]
