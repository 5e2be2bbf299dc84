# ECO 3 in metal alone: the packet format version in header bits 36:32
#
# The version is 1, so only bit 32 changes. header_load has first priority for stage_word and its header word holds
# 0 in bit 32 today, so the bit's new next state is its old one OR header_load. The CRC steps from stage_word and
# follows without a change. Spares lie in clusters, about 100 um from the bit, so the OR is built in one of two forms,
# and the first that is within the limits when timed on placement estimates (metal_only.tcl) is taken:
#   at the output: a spare NOR of the old next state and header_load, and a spare inverter into the bit's D;
#   at the inputs of the old next state's driver, when the bit is its only load: each input of a set that, held at
#   0, holds the driver's output at 1 passes through a spare mux2 whose A1 stays on its low tie and whose select is
#   header_load. With header_load at 0 the driver sees its old inputs; at 1 its output is 1.
# On rel15d the old next state came from a frozen o21ai_0 that cannot drive a spare 95 um away (1.438 ns of slew at
# ss in sign-off), while its inputs A1 and A2 came from a buf_4 and an inv_6.

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] metal_only.tcl]

set_thread_count $::env(ECO_THREADS)
read_start_database
source_route_settings

set bit [find_register "u_packer.stage_word\[32\]"]
set old_next [[$bit findITerm D] getNet]
set header_enable [register_net "u_packer.stage_alignment\[0\]" DE]
puts "eco: stage_word\[32\] reads [$old_next getName]"

# The output of a cell's function with the given pins at the given values (its Liberty function string)
proc function_value { function values } {
  set expression [string map {* & + |} $function]
  foreach {pin value} $values {
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  return [expr $expression]
}

# Sets of the driver's input pins that, all held at 0, hold its output at 1 whatever the others are, smallest first
proc forcing_sets { driver } {
  set master [$driver getMaster]
  set output [[$driver getFirstOutput] getMTerm]
  set cell [sta::find_liberty_cell [$master getName]]
  if { $cell == "NULL" || $cell == "" } {
    return [list]
  }
  set function [[$cell find_liberty_port [$output getName]] function]
  if { $function == "" || [regexp {[\^']} $function] } {
    return [list]
  }
  set inputs [list]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  set count [llength $inputs]
  set sets [list]
  for { set mask 1 } { $mask < (1 << $count) } { incr mask } {
    set held [list]
    set free [list]
    for { set i 0 } { $i < $count } { incr i } {
      if { ($mask >> $i) & 1 } {
        lappend held [lindex $inputs $i]
      } else {
        lappend free [lindex $inputs $i]
      }
    }
    set forced 1
    for { set v 0 } { $v < (1 << [llength $free]) && $forced } { incr v } {
      set values [list]
      foreach pin $held {
        lappend values $pin 0
      }
      set i 0
      foreach pin $free {
        lappend values $pin [expr { ($v >> $i) & 1 }]
        incr i
      }
      if { [function_value $function $values] != 1 } {
        set forced 0
      }
    }
    if { $forced } {
      lappend sets $held
    }
  }
  # The smallest sets first, without those that hold a smaller one
  set minimal [list]
  foreach held [lsort -command { apply {{a b} { expr { [llength $a] - [llength $b] } }} } $sets] {
    set larger 0
    foreach smaller $minimal {
      set inside 1
      foreach pin $smaller {
        if { $pin ni $held } {
          set inside 0
        }
      }
      if { $inside } {
        set larger 1
      }
    }
    if { !$larger } {
      lappend minimal $held
    }
  }
  return $minimal
}

proc output_form { bit old_next header_enable } {
  anchor_at [list $bit]
  set header_load [nearest_copy $header_enable]
  puts "eco: at the output, header_load from [$header_load getName]"
  set version_low [new_net eco3_version_n]
  set version_next [new_net eco3_version_next]
  new_cell nor2_1 eco3_version_nor [list A $old_next B $header_load Y $version_low]
  new_cell inv_1 eco3_version_inv [list A $version_low Y $version_next]
  move_pin [$bit findITerm D] $version_next
}

# One spare mux2 for each net of the set; its A1 stays on its low tie
proc input_form { driver pins header_enable } {
  anchor_at [list $driver]
  set header_load [nearest_copy $header_enable]
  puts "eco: at the inputs $pins of [$driver getName], header_load from [$header_load getName]"
  set muxes [dict create]
  foreach pin $pins {
    set iterm [$driver findITerm $pin]
    set net [$iterm getNet]
    if { ![dict exists $muxes [$net getName]] } {
      set index [dict size $muxes]
      set out [new_net eco3_version_gate_$index]
      set mux [new_cell mux2_1 eco3_version_mux_$index [list A0 $net S $header_load X $out]]
      if { $mux != "" && ![string match spare_*_tie_*_lo [[[$mux findITerm A1] getNet] getName]] } {
        error "eco: spare [$mux getName] has A1 on [[[$mux findITerm A1] getNet] getName], not on a low tie"
      }
      dict set muxes [$net getName] $out
    }
    move_pin $iterm [dict get $muxes [$net getName]]
  }
}

set forms [list [list output_form $bit $old_next $header_enable]]
set driver [[$old_next getFirstOutput] getInst]
if { [llength [net_loads $old_next]] == 1 && ![[$driver getMaster] isSequential] \
  && ![string match spare_* [$driver getName]] } {
  foreach pins [forcing_sets $driver] {
    lappend forms [list input_form $driver $pins $header_enable]
  }
}
set taken 0
foreach form $forms {
  {*}$form
  if { [llength $::metal_lacking] == 0 && [metal_timing_failures] == 0 } {
    puts "eco: taken: [lrange $form 0 0] [lrange $form 2 2]"
    set taken 1
    break
  }
  set ::metal_lacking [list]
  metal_undo
}
if { !$taken } {
  puts "eco: FAILED, no form of the change is within the limits before the route ([llength $forms] tried)"
  exit 1
}

place_new_cells
finish_eco
