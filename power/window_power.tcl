# Power of one activity window at the typical corner, with the SRAM macros reported apart

proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

foreach name {POWER_ODB POWER_SDC POWER_LIBS POWER_VCD POWER_SCOPE POWER_WINDOW POWER_RESULT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_ODB) $::env(POWER_SDC) $::env(POWER_LIBS) $::env(POWER_VCD)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# Design and corner
read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set spef [expr { [info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "" }]
if { $spef ne "" } {
  if { ![file readable $spef] } {
    fail "cannot read $spef"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF)"
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Activity sources: the VCD, or the SDC's clock on the free-running trees, where the VCD's figure is the same
array set origins {}
set pin_origins {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  incr origins($origin)
  lappend pin_origins [get_full_name $pin] $origin
}
puts "pins by activity source: [array get origins]"
set pins 0
foreach origin [array names origins] {
  incr pins $origins($origin)
}
set annotated 0
foreach origin {vcd clock} {
  if { [info exists origins($origin)] } {
    incr annotated $origins($origin)
  }
}
set annotation_bar 0.95
if { $annotated < $annotation_bar * $pins } {
  fail "only $annotated of $pins pins have activity from $::env(POWER_VCD) or a clock"
}

# Power groups: total, sequential, combinational, clock, macro, pad, each internal, switching, leakage, total
report_power
set groups [sta::design_power [sta::cmd_scene]]
if { [llength $groups] != 24 } {
  fail "design_power gave [llength $groups] values, not 24"
}
foreach value $groups {
  if { ![string is double -strict $value] } {
    fail "power value '$value' is not a number"
  }
}
set total [lrange $groups 0 3]
set macro [lrange $groups 16 19]
set cells {}
foreach all $total sram $macro {
  lappend cells [expr { $all - $sram }]
}

# Clock gates: enable and gated clock activity in transitions per core cycle
set period [get_property [get_clocks clk] period]
set gates {}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
  set name [get_full_name $cell]
  set row $name
  foreach pin {GATE GCLK} {
    lassign [get_property [get_pins $name/$pin] activity] density duty origin
    lappend row [format %.4f [expr { $density * $period * 1e-9 }]] [format %.3f $duty] $origin
  }
  lappend gates $row
}

source [file join [file dirname [info script]] power_classes.tcl]

set out [open $::env(POWER_RESULT) w]
puts $out "window $::env(POWER_WINDOW)"
puts $out "vcd $::env(POWER_VCD)"
puts $out "odb $::env(POWER_ODB)"
puts $out "parasitics $parasitics"
puts $out "pins $annotated $pins"
puts $out "total [join $total]"
puts $out "macro [join $macro]"
puts $out "cells [join $cells]"
foreach row $gates {
  puts $out "gate [join $row]"
}
foreach row $class_rows {
  puts $out "class [join $row]"
}
foreach row $groups {
  puts $out "group [join $row]"
}
close $out
puts [format "%s: standard cells %.3f mW, SRAMs %.3f mW, %d of %d pins annotated" $::env(POWER_WINDOW) \
  [expr { [lindex $cells 3] * 1e3 }] [expr { [lindex $macro 3] * 1e3 }] $annotated $pins]
