# SRAM clock pins on leaves of their own, balanced again on the extracted route

# Window at ss
# The tree stage balanced these chains on placement parasitics, and routed they came out 0.1 to 0.35 ns off.
# The check holds skew over every clock pin of clk to 0.6 ns and insertion to 3.5 ns. The registers do not
# move here, so each pin must stay within 0.6 ns of both ends of their range. We keep 0.1 ns inside: with 0.05,
# release 1.2 closed at 0.574 ns of skew and 3.449 ns of insertion at ss, and two routes of one global route
# differed by 0.015 ns of skew.
set sram_skew_limit 0.6
set sram_insertion_limit 3.5
set sram_spare 0.1
set ::sram_late_least 0.05

# Read capture
# The margin is the check's: the macro's early clock plus the shortest read data path, less the register's
# late clock and 0.1 ns of hold, at least 0.03 ns at every corner. We aim at 0.045 ns, since the new wires are
# not yet extracted. Only ss and ff are loaded. The clock cells take 0.38 of their ss delay at ff and 0.57 at
# tt. On M7_25's final database each read port's margin at tt lay above ff's by 0.23 to 0.30 of the gap from
# ff to ss, so tt is taken at ff's margin plus 0.2 of that gap, and a cell moves it by half its ss delay.
set read_hold 0.1
set read_target 0.045
set fast_scale 0.38
set typical_weight 0.2
set typical_scale 0.5

# Pins of a net other than antenna diodes
# The antenna rounds put diodes on the long nets of an SRAM pin's own chain (the release run's database had
# twelve on bank 0's write leaf), and a chain was taken for a shared leaf while they counted.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# A pin on a leaf of its own: the pin, its leaf and its repeaters, from the pin back
proc own_leaf { iterm } {
  set repeaters {}
  set net [$iterm getNet]
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set cell [[$net getFirstOutput] getInst]
    if { ![regexp {^clock_(read|write)_[0-9]+$} [$cell getName]] || [llength [net_pins $net]] != 2 } {
      return {}
    }
    if { [[$cell getMaster] getName] == "sky130_fd_sc_hd__clkbuf_16" } {
      return [list $iterm $cell $repeaters]
    }
    lappend repeaters $cell
    set net [input_net $cell]
  }
  return {}
}

# Delay cells ahead of a leaf that drive nothing else, nearest the leaf first
proc own_delays { leaf } {
  set cells {}
  foreach cell [delay_chain $leaf] {
    if { [llength [net_pins [output_net $cell]]] != 2 } {
      break
    }
    lappend cells $cell
  }
  return $cells
}

# Shortest read data path to each register pin, once a macro and corner; the data path does not move here
proc cached_read_paths { macro scene } {
  global read_path_cache
  set key "[$macro getName] $scene"
  if { ![info exists read_path_cache($key)] } {
    set read_path_cache($key) [read_paths $macro $scene]
  }
  return $read_path_cache($key)
}

proc worst_read_margin { iterm registers scene } {
  set macro_clock [corner_arrival $iterm $scene min]
  set paths [cached_read_paths [$iterm getInst] $scene]
  set worst 1e9
  foreach register $registers {
    set prefix "[string map {\\ {}} [[$register getInst] getName]]/"
    set delay 0.0
    set timed 0
    dict for {pin path_delay} $paths {
      if { [string first $prefix $pin] == 0 && (!$timed || $path_delay < $delay) } {
        set delay $path_delay
        set timed 1
      }
    }
    set margin [expr { $macro_clock + $delay - [corner_arrival $register $scene max] - $::read_hold }]
    set worst [expr { min($worst, $margin) }]
  }
  return $worst
}

proc read_registers { macro } {
  set registers {}
  foreach data [$macro getITerms] {
    if { [string match dout1* [[$data getMTerm] getName]] } {
      lappend registers {*}[capture_flops $data]
    }
  }
  return [lsort -unique $registers]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers' range at ss
set sram_early 1e9
set sram_late -1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
    set arrival [get_property $pin arrival_max_rise]
    set sram_early [expr { min($sram_early, $arrival) }]
    set sram_late [expr { max($sram_late, $arrival) }]
  }
}

# Early leaves
# One leaf of lane 3's completion queue came 0.1 ns before every other register on the release run's database
# (2.773 ns at ss against 2.881), and the earliest register sets the window's top, which bank 3's write clock,
# four clock buffers and 1.2 mm from the switch's gate, did not reach. A leaf whose registers all arrive more
# than register_spread before the latest register gets delay cells ahead of its buffer up to that point, which
# leaves the SRAM pins 0.15 ns of the skew limit. A leaf short of it by 0.05 ns or more gets at least a clkbuf_1
# (0.16 ns), since an early leaf that overshoots by that much still lies 0.34 ns inside the latest register;
# one short by less stays as it is. A leaf driven by a gate is left as it is.
set register_spread 0.45
set early_least 0.05
set leaf_range [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set name [[$iterm getNet] getName]
  set arrival [get_property $pin arrival_max_rise]
  if { [dict exists $leaf_range $name] } {
    lassign [dict get $leaf_range $name] early late
    dict set leaf_range $name [list [expr { min($early, $arrival) }] [expr { max($late, $arrival) }]]
  } else {
    dict set leaf_range $name [list $arrival $arrival]
  }
}
set early_floor [expr { $sram_late - $register_spread }]
set early_cells {}
set lifted_early 1e9
dict for {name range} $leaf_range {
  lassign $range early late
  if { $late >= $early_floor - $early_least } {
    set lifted_early [expr { min($lifted_early, $early) }]
    continue
  }
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![regexp {__clk(buf|dlybuf)} [[[$driver getInst] getMaster] getName]] } {
    puts [format "route_eco: leaf %s at %.3f ns is early and left as it is (not driven by a clock buffer)" $name $late]
    set lifted_early [expr { min($lifted_early, $early) }]
    continue
  }
  set added [add_delay [$driver getInst] [expr { max(0.13, $early_floor - $late) }] early_leaf]
  set nominal 0.0
  foreach cell $added {
    set nominal [expr { $nominal + [dict get $::clock_delay_cells [[$cell getMaster] getName]] }]
  }
  lappend new_cells {*}$added
  lappend early_cells {*}$added
  set lifted_early [expr { min($lifted_early, $early + $nominal) }]
  puts [format "route_eco: leaf %s at %.3f ns, %.3f ns before the latest register, %d delay cells (%.2f ns nominal) ahead of %s" \
    $name $late [expr { $sram_late - $late }] [llength $added] $nominal [[$driver getInst] getName]]
}
# The earliest register once the early leaves are lifted, by their cells' nominal delay
set sram_early $lifted_early

set window_low [expr { $sram_late - $sram_skew_limit + $sram_spare }]
set window_high [expr { min($sram_early + $sram_skew_limit, $sram_insertion_limit) - $sram_spare }]
puts [format "route_eco: registers of clk at %.3f to %.3f ns at ss, SRAM clock pins kept within %.3f to %.3f ns" \
  $sram_early $sram_late $window_low $window_high]

set sram_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach port {clk0 clk1} {
    set iterm [$inst findITerm $port]
    set found [own_leaf $iterm]
    if { [llength $found] == 0 } {
      puts "route_eco: [pin_name $iterm] shares a leaf with registers and is left as it is"
      continue
    }
    set registers [expr { $port == "clk1" ? [read_registers $inst] : {} }]
    lappend sram_pins [concat $found [list $registers]]
  }
}

# Where each pin may go, as the least and most delay to add at ss, and its figures
proc sram_pin_range { entry } {
  lassign $entry iterm leaf repeaters registers
  set arrival [late_arrival $iterm]
  set low [expr { $::window_low - $arrival }]
  set high [expr { $::window_high - $arrival }]
  set figures [format "%.3f ns at ss" $arrival]
  if { [llength $registers] > 0 } {
    set slow [worst_read_margin $iterm $registers slow]
    set fast [worst_read_margin $iterm $registers fast]
    set typical [expr { $fast + $::typical_weight * ($slow - $fast) }]
    set low [expr { max($low, ($::read_target - $fast) / $::fast_scale, ($::read_target - $typical) / $::typical_scale) }]
    append figures [format ", read capture %.3f / %.3f (estimate) / %.3f ns at ss / tt / ff" $slow $typical $fast]
  }
  return [list $low $high $figures]
}

set sram_cells {}
set sram_changes 0
for { set round 1 } { $round <= 6 } { incr round } {
  set ranges [lmap entry $sram_pins { sram_pin_range $entry }]
  set changed 0
  foreach entry $sram_pins range $ranges {
    lassign $entry iterm leaf repeaters registers
    lassign $range low high figures
    if { $round == 1 } {
      puts "route_eco: [pin_name $iterm] $figures"
    }
    if { $low > $high } {
      # Read capture comes first: a late read clock costs skew, an early one loses data
      puts [format "route_eco: %s needs %.3f ns for read capture and allows %.3f ns for skew" [pin_name $iterm] $low $high]
      set high $low
    }
    set delays [own_delays $leaf]

    # Early: delay cells ahead of the leaf's own chain, up to 0.13 ns past the least
    # They stand on the leaf and are legalized beside it, so their nets are short and the extracted ones
    # around them stay close to what will be routed.
    if { $low > 0 } {
      set first [lindex [concat [list $leaf] $delays] end]
      set amount [expr { max(0.13, min($low + 0.13, $high - 0.03)) }]
      set added [add_delay $first $amount sram_clock]
      lappend new_cells {*}$added
      lappend sram_cells {*}$added
      incr changed [llength $added]
      foreach cell $added {
        puts [format "route_eco: %s %.3f ns early, %s ahead of its leaf" [pin_name $iterm] $low \
          [string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]]]
      }
      continue
    }
    if { $high >= 0 } {
      continue
    }

    # Late: the own delay cell that comes nearest without going under the least
    # A pin late by under late_least stays as it is, since the window keeps sram_spare inside the limits: on the 27%
    # route with the fixes of R60 to R62 the second balance found lane 1's read clock 0.025 ns late, took its leaf's
    # input from the lane gate's own output, then found it 0.746 ns early and delayed it beside the SRAM, and the gate
    # then drove that wire, 0.27 ns later for its 457 registers (review R65).
    set late [expr { -$high }]
    if { $late < $::sram_late_least } {
      if { $round == 1 } {
        puts [format "route_eco: %s %.3f ns late, within the spare, left as it is" [pin_name $iterm] $late]
      }
      continue
    }
    set best "NULL"
    set best_delay 0
    foreach cell $delays {
      set delay [dict get $::clock_delay_cells [[$cell getMaster] getName]]
      if { $delay <= -$low && ($best == "NULL" || abs($delay - $late) < abs($best_delay - $late)) } {
        set best $cell
        set best_delay $delay
      }
    }
    if { $best != "NULL" } {
      puts [format "route_eco: %s %.3f ns late, %s taken out" [pin_name $iterm] $late [$best getName]]
      remove_cell $best
      incr changed
      continue
    }

    # Then the repeaters, upsized in place
    set upsized 0
    foreach cell $repeaters {
      if { [[$cell getMaster] getName] == "sky130_fd_sc_hd__clkbuf_8" } {
        $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        lappend new_cells $cell
        incr upsized
      }
    }
    if { $upsized > 0 } {
      puts [format "route_eco: %s %.3f ns late, %d repeaters upsized to clkbuf_16" [pin_name $iterm] $late $upsized]
      incr changed $upsized
      continue
    }

    # Then the leaf itself, where the chain's own repeater drives it alone and no delay cell stands between: that
    # repeater then drives the pin, one stage less. On the route of release 1.5 bank 3's write clock kept four
    # clkbuf_16 over 820 um after the upsizing, the last beside the pin, at about 0.35 ns a stage, and read 3.533 ns
    # at ss against the 3.5 ns limit.
    set feeder [[input_net $leaf] getFirstOutput]
    if { [llength $delays] == 0 && $feeder != "NULL" && [regexp {^clock_(read|write)_[0-9]+$} [[$feeder getInst] getName]]
      && [llength [net_pins [input_net $leaf]]] == 2 } {
      puts [format "route_eco: %s %.3f ns late, %s taken out, so that %s drives the pin" [pin_name $iterm] $late \
        [$leaf getName] [[$feeder getInst] getName]]
      remove_cell $leaf
      set entry_index [lsearch -exact $sram_pins $entry]
      set found [own_leaf $iterm]
      if { [llength $found] == 0 } {
        set sram_pins [lreplace $sram_pins $entry_index $entry_index]
      } else {
        lset sram_pins $entry_index [concat $found [list $registers]]
      }
      incr changed
      continue
    }

    # Then the leaf's input, taken from ahead of the head and its delay cells; the head's registers keep them
    set first [lindex [concat [list $leaf] $delays] end]
    set head [[[input_net $first] getFirstOutput] getInst]
    set ahead [delay_chain $head]
    if { [llength $ahead] == 0 || ![regexp {__clk(buf|dlybuf)} [[$head getMaster] getName]] } {
      puts [format "route_eco: %s %.3f ns late, nothing left to take out" [pin_name $iterm] $late]
      continue
    }
    # Only from a net that feeds the chain alone: any other load below it would take the leaf's wire too and come
    # later. On W27b and on the release run of W27 the net ahead of lane 1's read-clock chain was the lane gate's own
    # output, which feeds the gate's tree, and its 457 registers came about 0.27 ns later (review R65).
    set source [input_net [lindex $ahead end]]
    set others 0
    foreach sink [$source getITerms] {
      if { [$sink isInputSignal] && [$sink getInst] != [lindex $ahead end] } {
        incr others
      }
    }
    if { $others > 0 } {
      puts [format "route_eco: %s %.3f ns late, left as it is: the net ahead of its chain, %s, has %d other loads" \
        [pin_name $iterm] $late [$source getName] $others]
      continue
    }
    set input [clock_input $first]
    $input disconnect
    $input connect $source
    puts [format "route_eco: %s %.3f ns late, its leaf now driven from %s, ahead of %s and %d delay cells" \
      [pin_name $iterm] $late [$source getName] [$head getName] [llength $ahead]]
    incr changed
  }
  puts "route_eco: SRAM clock round $round, $changed changes"
  incr sram_changes $changed
  if { $changed == 0 } {
    break
  }
}
foreach entry $sram_pins {
  lassign [sram_pin_range $entry] low high figures
  puts "route_eco: [pin_name [lindex $entry 0]] now $figures"
}
puts "route_eco: [llength $sram_cells] delay cells and $sram_changes changes on the SRAM clocks"
