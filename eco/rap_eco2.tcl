# ECO 2 on the frozen routed database: pulse-width rounding after each lane's truncating quantizer
#
# The truncated code reaches s2_record[13:7] through the read stage's record mux, and those D pins move to the
# rounded code. The round bit and the saturation come straight from the durations in the read stage's registers,
# so the increment is enabled before the truncated code settles, and each code bit then passes one carry gate and
# one XOR. Replayed entries already hold their record and pass unchanged.

source [file join [file dirname [info script]] eco_common.tcl]

set_thread_count $::env(ECO_THREADS)

# Slack of the truncated code at s2_record[13:7], where the start database has its parasitics beside it
read_start_database
set code_slack [dict create]
if { $::eco_timed } {
  foreach lane {0 1 2 3} {
    for {set bit 0} {$bit < 7} {incr bit} {
      set register [find_register "g_lane\[$lane\].u_well_pipe.s2_record\[[expr {7 + $bit}]\]"]
      dict set code_slack $lane $bit [get_property [sta::find_pin "[$register getName]/D"] slack_max]
    }
  }
}

# Free sites for the new cells
remove_fillers
source_route_settings

foreach lane {0 1 2 3} {
  set pipe "g_lane\[$lane\].u_well_pipe"
  set prefix "eco2_lane${lane}"
  set ::eco_site lane${lane}_pulse_quantizer
  set code_registers [list]
  for {set bit 7} {$bit < 14} {incr bit} {
    lappend code_registers [find_register "$pipe.s2_record\[$bit\]"]
  }

  # Round bit and top code of each source, beside its registers. The round bit is the fourth bit below the leading
  # one, for a leading one at bit 4 or above, and the code is 0x4F from 3840 up.
  foreach source {new replay} register [list "$pipe.s1_entry" "$pipe.replay_slot"] {
    set d [list]
    set source_registers [list]
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend source_registers [find_register "$register\[[expr {12 + $bit}]\]"]
      lappend d [register_net "$register\[[expr {12 + $bit}]\]" Q]
    }
    anchor_at $source_registers
    set high [new_net ${prefix}_${source}_high]
    new_cell or4_1 ${prefix}_${source}_high_or [list A [lindex $d 8] B [lindex $d 9] C [lindex $d 10] D [lindex $d 11] \
      X $high]

    # Leading one at bits 8 to 11, then at 4 to 7
    set below [lindex $d 4]
    foreach lead {9 10 11} {
      set round [new_net ${prefix}_${source}_round$lead]
      new_cell mux2_1 ${prefix}_${source}_round${lead}_mux \
        [list A0 $below A1 [lindex $d [expr {$lead - 4}]] S [lindex $d $lead] X $round]
      set below $round
    }
    set round_high $below
    set below [new_net ${prefix}_${source}_round4]
    new_cell and2_1 ${prefix}_${source}_round4_and [list A [lindex $d 4] B [lindex $d 0] X $below]
    foreach lead {5 6 7} {
      set round [new_net ${prefix}_${source}_round$lead]
      new_cell mux2_1 ${prefix}_${source}_round${lead}_mux \
        [list A0 $below A1 [lindex $d [expr {$lead - 4}]] S [lindex $d $lead] X $round]
      set below $round
    }
    set round_of($source) [new_net ${prefix}_${source}_round]
    new_cell mux2_4 ${prefix}_${source}_round_mux [list A0 $below A1 $round_high S $high X $round_of($source)]
    set top_of($source) [new_net ${prefix}_${source}_top]
    new_cell and4_2 ${prefix}_${source}_top_and \
      [list A [lindex $d 8] B [lindex $d 9] C [lindex $d 10] D [lindex $d 11] X $top_of($source)]
  }

  # The rest stands beside s2_record. The read stage takes a new event in s1, else the head of the replay buffer,
  # whose bit 35 says that it is already a record.
  anchor_at $code_registers
  set s1_valid [new_net ${prefix}_s1_valid]
  new_cell buf_2 ${prefix}_s1_valid_buffer [list A [nearest_copy [register_net $pipe.s1_valid Q]] X $s1_valid]
  set replayed [register_net "$pipe.replay_slot\[35\]" Q]
  set round_bit [new_net ${prefix}_round]
  set top [new_net ${prefix}_top]
  set raw [new_net ${prefix}_raw]
  set increment [new_net ${prefix}_increment]
  new_cell mux2_1 ${prefix}_round_mux [list A0 $round_of(replay) A1 $round_of(new) S $s1_valid X $round_bit]
  new_cell mux2_1 ${prefix}_top_mux [list A0 $top_of(replay) A1 $top_of(new) S $s1_valid X $top]
  # Synthesis that keeps every register keeps s1_entry's quantized bit, which always loads 0, so the raw test reads
  # the entry that the read stage takes rather than assume that a new event is raw.
  set quantized_copies [find_registers "$pipe.s1_entry\[35\]"]
  if { [llength $quantized_copies] == 0 } {
    new_cell or2b_1 ${prefix}_raw_or [list A $s1_valid B_N $replayed X $raw]
  } else {
    set new_quantized [[[lindex $quantized_copies 0] findITerm Q] getNet]
    new_cell mux2i_1 ${prefix}_raw_mux [list A0 $replayed A1 $new_quantized S $s1_valid Y $raw]
  }
  new_cell and3b_2 ${prefix}_increment_and [list A_N $top B $round_bit C $raw X $increment]

  # A code bit with less than 3 ns of slack enters each carry last, in a gate of its own beside the sum, since the
  # plain increment added 2.45 ns to lane 2's m1 on the lanes-west database.
  set late -1
  if { [dict exists $code_slack $lane] } {
    set least 3.0
    dict for {bit slack} [dict get $code_slack $lane] {
      if { $slack < $least } {
        set late $bit
        set least $slack
      }
    }
  }

  # Truncated code {exponent, mantissa} at the D pins of s2_record[13:7]. Its drivers were sized for the wire to one
  # D pin, so the bits with three or more new loads get a buffer beside the driver.
  set code [list]
  set code_pins [list]
  foreach bit {0 1 2 3 4 5 6} name {m0 m1 m2 e0 e1 e2 e3} {
    set pin [[lindex $code_registers $bit] findITerm D]
    set net [$pin getNet]
    if { $name in {m0 m1 m2 e1} || $bit == $late } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          anchor_at [list [$iterm getInst]]
        }
      }
      set buffered [new_net ${prefix}_code${bit}_buffered]
      new_cell [expr {$bit == $late ? "buf_4" : "buf_2"}] ${prefix}_code${bit}_buffer [list A $net X $buffered]
      set net $buffered
    }
    lappend code $net
    lappend code_pins $pin
  }
  lassign $code m0 m1 m2 e0 e1 e2 e3

  # Increment with every carry formed in one gate from the code bits, and each sum beside its register
  anchor_at $code_registers
  if { $late < 0 } {
    set low_four [new_net ${prefix}_low_four]
    new_cell and4_1 ${prefix}_low_four_and [list A $m0 B $m1 C $m2 D $e0 X $low_four]
    for {set bit 1} {$bit < 7} {incr bit} {
      set carry($bit) [new_net ${prefix}_carry$bit]
    }
    new_cell and2_1 ${prefix}_carry1_and [list A $increment B $m0 X $carry(1)]
    new_cell and3_1 ${prefix}_carry2_and [list A $increment B $m0 C $m1 X $carry(2)]
    new_cell and4_1 ${prefix}_carry3_and [list A $increment B $m0 C $m1 D $m2 X $carry(3)]
    new_cell and2_1 ${prefix}_carry4_and [list A $increment B $low_four X $carry(4)]
    new_cell and3_1 ${prefix}_carry5_and [list A $increment B $low_four C $e1 X $carry(5)]
    new_cell and4_1 ${prefix}_carry6_and [list A $increment B $low_four C $e1 D $e2 X $carry(6)]
  } else {
    # The other bits' product up to each carry, the first four inputs in one shared gate
    set previous ""
    for {set bit 1} {$bit < 7} {incr bit} {
      set inputs [list $increment]
      for {set below 0} {$below < $bit} {incr below} {
        if { $below != $late } {
          lappend inputs [lindex $code $below]
        }
      }
      anchor_at $code_registers
      if { $inputs == $previous } {
      } elseif { [llength $inputs] == 1 } {
        set early $increment
      } else {
        if { [llength $inputs] > 4 } {
          set gate_inputs [concat [list $group] [lrange $inputs 4 end]]
        } else {
          set gate_inputs $inputs
        }
        set early [new_net ${prefix}_early$bit]
        set connections [list]
        foreach pin [lrange {A B C D} 0 [expr {[llength $gate_inputs] - 1}]] net $gate_inputs {
          lappend connections $pin $net
        }
        new_cell and[llength $gate_inputs]_1 ${prefix}_early${bit}_and [concat $connections [list X $early]]
        if { [llength $inputs] == 4 } {
          set group $early
        }
      }
      set previous $inputs
      if { $late < $bit } {
        anchor_at [list [lindex $code_registers $bit]]
        set carry($bit) [new_net ${prefix}_carry$bit]
        new_cell and2_1 ${prefix}_carry${bit}_and [list A [lindex $code $late] B $early X $carry($bit)]
      } else {
        set carry($bit) $early
      }
    }
    puts "eco: lane $lane, code bit $late ([format %.3f $least] ns of slack) enters each carry last"
  }

  set carry(0) $increment
  for {set bit 0} {$bit < 7} {incr bit} {
    anchor_at [list [lindex $code_registers $bit]]
    set rounded [new_net ${prefix}_code$bit]
    new_cell xor2_1 ${prefix}_sum$bit [list A [lindex $code $bit] B $carry($bit) X $rounded]
    move_pin [lindex $code_pins $bit] $rounded
  }
}

place_new_cells
finish_eco
