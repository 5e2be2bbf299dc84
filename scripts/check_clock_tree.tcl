# Clock skew and insertion delay at every register and macro clock pin, and the SRAM read capture, in one corner
# and mode. make clock-check runs it for each. A miss listed in signoff/pending under its key is printed as open.

read_db $::env(CHECK_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow layer_rc.tcl]
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef $::env(CHECK_SPEF)
  puts "check_clock_tree: $::env(CHECK_MODE) $::env(CHECK_CORNER), parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
}
set tag "$::env(CHECK_MODE) $::env(CHECK_CORNER)"

source [file join [file dirname [info script]] open_items.tcl]
proc arrival { pin which } {
  set value [get_property $pin arrival_${which}_rise]
  if { ![string is double -strict $value] } {
    puts "FAIL  no clock arrival at [get_property $pin full_name]"
    exit 1
  }
  return $value
}

# Targets: skew within 0.6 ns and insertion delay within 3.5 ns, over register and macro clock pins
set skew_limit 0.6
set insertion_limit 3.5
foreach clock {clk reg_clk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if { [llength $sinks] == 0 } {
    puts "FAIL  no clock pins on $clock"
    exit 1
  }
  set early 1e9
  set late -1e9
  set late_first ""
  set late_last ""
  foreach pin $sinks {
    set value [arrival $pin max]
    if { $value < $early } {
      set early $value
      set late_first [get_property $pin full_name]
    }
    if { $value > $late } {
      set late $value
      set late_last [get_property $pin full_name]
    }
  }
  set skew [expr { $late - $early }]
  puts [format "%s: %s, %d clock pins, insertion %.3f to %.3f ns (%s to %s)" $tag $clock [llength $sinks] \
    $early $late $late_first $late_last]
  check [expr { $skew <= $skew_limit }] [format "%s: %s skew %.3f ns within %.1f" $tag $clock $skew $skew_limit] clock_tree
  check [expr { $late <= $insertion_limit }] \
    [format "%s: %s insertion %.3f ns within %.1f" $tag $clock $late $insertion_limit] clock_tree
}

# SRAM read capture
# The read data appears after the falling edge and is lost after the next rising edge at the macro, the edge that
# captures it. The Liberty gives no figure for that loss, so we take it at the macro's clock edge itself. The loss
# then needs the data path's shortest delay to reach each read register, and must get there no earlier than that
# register's clock plus its hold time. The hold is taken as 0.1 ns, above the kit flip-flops' hold at these corners.
set hold 0.1
# Registers up to six logic levels behind a pin. Buffers and delay cells do not count as levels: on the 27%
# outline the link table's read data reached its registers through chains of repair buffers deeper than six, and
# the trace found none.
proc capture_registers { pin } {
  set found {}
  set frontier [list $pin]
  for { set depth 0 } { $depth < 6 && [llength $frontier] } { incr depth } {
    set next {}
    while { [llength $frontier] } {
      set driver [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set net [get_nets -quiet -of_objects $driver]
      if { $net == "" } {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set clock_pin [get_pins -quiet [get_property $cell full_name]/CLK]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if { $clock_pin != "" } {
          lappend found $clock_pin
        } elseif { [regexp {__(buf|clkbuf|dlygate|dlymetal)} [get_property $cell ref_name]] } {
          lappend frontier {*}$outputs
        } else {
          lappend next {*}$outputs
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Shortest data path from a macro's output pin to each register that the timer reaches through it, as a dict of
# register and delay. A register that the timer does not reach through the pin is taken with no delay.
proc read_delays { pin } {
  set pin_name [get_property $pin full_name]
  sta::redirect_string_begin
  report_checks -path_delay min -through $pin -group_path_count 1000 -endpoint_path_count 1 -digits 4
  set text [sta::redirect_string_end]
  set delays [dict create]
  set register ""
  set start ""
  foreach line [split $text "\n"] {
    if { [regexp {^Endpoint: (\S+)} $line -> register] } {
      set start ""
    } elseif { [string first " $pin_name (" $line] >= 0 } {
      regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s} $line -> start
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> end] && $start != "" && $register != "" } {
      dict set delays $register [expr { $end - $start }]
      set register ""
    }
  }
  return $delays
}

set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
check [expr { [llength $macros] == 9 }] "$tag: nine SRAMs, found [llength $macros]" sram_read_capture
foreach macro $macros {
  set name [get_property $macro full_name]
  set macro_clock [arrival [get_pins $name/clk1] min]
  set margin 1e9
  set registers 0
  foreach data [get_pins $name/dout1*] {
    set delays [read_delays $data]
    foreach clock_pin [capture_registers $data] {
      set register [get_property [get_cells -of_objects $clock_pin] full_name]
      set delay [expr { [dict exists $delays $register] ? [dict get $delays $register] : 0.0 }]
      set register_clock [arrival $clock_pin max]
      set pin_margin [expr { $macro_clock + $delay - $register_clock - $hold }]
      incr registers
      if { $pin_margin < $margin } {
        set margin $pin_margin
        set worst_register [list $register $register_clock $delay]
      }
    }
  }
  if { $registers == 0 } {
    puts "FAIL  $tag: no read register found behind $name"
    incr failures
    continue
  }
  lassign $worst_register register register_clock delay
  check [expr { $margin >= 0 }] [format "%s: %s read capture margin %.3f ns (macro clock %.3f, %s clock %.3f, data path %.3f)" \
    $tag $name $margin $macro_clock $register $register_clock $delay] sram_read_capture
}

if { $failures } {
  puts "check_clock_tree: $tag: $failures failed"
  exit 1
}
puts "check_clock_tree: $tag: passed"
