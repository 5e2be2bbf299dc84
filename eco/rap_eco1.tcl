# ECO 1 on the frozen routed database: below 32 free pages, a filled page closes its segment, and below 64 free pages
# with packets waiting to leave no page is granted

source [file join [file dirname [info script]] eco_common.tcl]

set_thread_count $::env(ECO_THREADS)
read_start_database

remove_fillers
source_route_settings

# The gate of the eight-page term in each lane
# The close already forms open && fill == 6 && pages == 7 in one gate from factors of the bypassed word. Only the
# pages factors change, to pages == 7 || pool_low, so the close cause, the replay buffer and the rest of the close
# stay as they are. The pages bits reach that gate ahead of the fill bits, so the update's slowest path gains no gate.
set netlist $::env(ECO_REPORTS)/eco1_start.v
write_verilog $netlist
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] close_term.py] \
  --netlist $netlist --liberty $liberty --out $::env(ECO_REPORTS)/close_term.tcl]
set close_term [dict create]
source $::env(ECO_REPORTS)/close_term.tcl

# The net that a chain of buffers and clock delay cells starts from. Every free-running leaf of the core clock
# traces back to the clock port this way, and a gated leaf to its gate.
proc buffered_source {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {__(buf|clkbuf|clkdlybuf4s\d+)_} [[[$iterm getInst] getMaster] getName]] } {
      return [buffered_source [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}

# The scan flop nearest the current anchor whose clock comes from the same root as the given register's. The
# allocator's registers are free-running, so a lane's copy joins the nearest free-running leaf and scan chain
# beside the lane. On the lanes-west database at 25% the copies first went on the allocator's own leaves, up to
# 700 um away: the leaf's clock slowed, removal failed at its flops (-0.072 ns at ss), and the scan enable and scan
# data nets reached 1.7 and 2.0 ns of slew.
proc nearest_scan_flop {clock_of} {
  set root [buffered_source [[$clock_of findITerm CLK] getNet]]
  lassign $::eco_anchor x0 y0
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SCD]
    set clock [$inst findITerm CLK]
    # A spare flop is no neighbour: its scan input stays with the chain that the base stitched
    if { $scan_in == "NULL" || $clock == "NULL" || [$clock getNet] == "NULL" || [$scan_in getNet] == "NULL"
      || [string match spare_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if { ($best_distance < 0 || $distance < $best_distance) && [buffered_source [$clock getNet]] == $root } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# An instance of the written netlist, whose escaped brackets the database keeps
proc netlist_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst $name]
  }
  if { $inst == "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc netlist_pin {item} {
  lassign $item name pin
  set iterm [[netlist_inst $name] findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# Free-page count below 32: bits 9 to 5 all clear
set count_registers [list]
set count_high [list]
foreach bit {9 8 7 6 5} {
  lappend count_registers [find_register "u_allocator.free_count\[$bit\]"]
  lappend count_high [register_net "u_allocator.free_count\[$bit\]" Q]
}
lassign $count_high f9 f8 f7 f6 f5
set ::eco_site allocator
anchor_at $count_registers
set count_upper [new_net eco1_free_count_upper]
set pool_next [new_net eco1_pool_low_next]
set pool_low_nor [new_net eco1_pool_low_nor_out]
new_cell or4_1 eco1_free_count_upper_or [list A $f9 B $f8 C $f7 D $f6 X $count_upper]
new_cell nor2_4 eco1_pool_low_nor [list A $count_upper B $f5 Y $pool_low_nor]

# The comparison feeds all four lanes, about 1,100 um of wire on the 25% outline, where the nor alone gave 1.7 ns of
# slew at ss
new_cell buf_12 eco1_pool_low_driver [list A $pool_low_nor X $pool_next]
# Bit 5 of the count resets to 0, as pool_low does
set count_register [lindex $count_registers 4]
set reset [buffered_source [[$count_register findITerm RESET_B] getNet]]

# The grant hold: while fewer than 64 free pages and packets wait to leave, no page is granted. Packets wait where
# the drainer's clock gate is enabled, so the hold takes that gate's enable.
#   hold <= drain_pending && count < 64, with count < 64 = !upper
set drain_pending [[[netlist_inst u_drain_gate.u_cell] findITerm GATE] getNet]
set hold [new_net eco1_grant_hold]
# drain_pending comes from the drainer's clock gate, about 300 um off, through a buffer halfway: with the whole wire on
# the gate's input, ECO 1 on the first route of release 1.5 broke the met4 antenna ratio there (4,123 against 3,656),
# and three rounds of diodes did not mend it
set drain_relay [new_net eco1_drain_pending_relay]
set kept_anchor $::eco_anchor
set kept_site $::eco_site
anchor_at [list [netlist_inst u_drain_gate.u_cell] $count_register]
set ::eco_site ""
new_cell buf_2 eco1_drain_pending_buffer [list A $drain_pending X $drain_relay]
set ::eco_anchor $kept_anchor
set ::eco_site $kept_site
# The relay ends at a buf_4 beside the and2b, whose larger gate keeps the relay's met4 under the antenna ratio: with the
# and2b's own input at the end, rel15g's relay read 3,661 against 3,300 in sign-off after three rounds of diodes
set drain_local [new_net eco1_drain_pending_local]
new_cell buf_4 eco1_drain_pending_receiver [list A $drain_relay X $drain_local]
set hold_next [new_net eco1_grant_hold_next]
new_cell and2b_1 eco1_grant_hold_and2b [list A_N $count_upper B $drain_local X $hold_next]
# The hold is registered beside the count, on the allocator's clock and reset, and entered in the scan chain ahead of
# the nearest flop of that clock: combinational, drain_pending's path through the grant to the prefetch count read
# -4.105 ns at ss on rel15d. Its Q feeds the next flop of the chain and a buffer beside it, which drives every gate
# of the requests: from the sdfrtp_4's own Q, those gates read 0.982 ns of slew at ss on rel15g.
set hold_neighbour [nearest_scan_flop $count_register]
set hold_scan_in [$hold_neighbour findITerm SCD]
set hold_q [new_net eco1_grant_hold_q]
new_cell sdfrtp_4 eco1_grant_hold_reg [list D $hold_next CLK [[$hold_neighbour findITerm CLK] getNet] \
  RESET_B [nearest_copy $reset] SCD [$hold_scan_in getNet] SCE [[$hold_neighbour findITerm SCE] getNet] Q $hold_q]
move_pin $hold_scan_in $hold_q
set kept_anchor $::eco_anchor
set kept_site $::eco_site
set ::eco_anchor ""
set ::eco_site ""
new_cell buf_8 eco1_grant_hold_driver [list A $hold_q X $hold]
set ::eco_anchor $kept_anchor
set ::eco_site $kept_site

# The allocator reads the lanes' page requests only while the hold is off. The cells that carry the requests forward
# are sorted by what their outputs reach: a functional input of an allocator register, or anything else (a lane's own
# next state, another unit, a scan input, a port). A cell that reaches only the allocator takes the held request on
# its inputs; a cell that reaches both is copied, and the copy, with held inputs, feeds the allocator's side, while
# the cell itself stays on the rest. Each lane's request is held by one and2b. Gating only the loads of the request
# register's net outside its own next-state cone was not enough: synthesis shares gates between that cone and the
# allocator (rel15g: 19 allocator registers differed in the equivalence check, and the bench at gate level let the
# pool fall to 18 free pages).
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc allocator_input { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$inst getMaster] isSequential] && [string match u_allocator.* [plain_name $inst]]
    && [lsearch -exact {SCD SCE CLK} [[$iterm getMTerm] getName]] < 0 }]
}

proc output_iterms { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# A clock gate ends the cone like a register
proc combinational { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isSequential] && ![$master isBlock] && ![string match *lclkp* [$master getName]]
    && [llength [output_iterms $inst]] > 0 }]
}

# What a cell's output reaches: {allocator other}, each 0 or 1
proc request_reach { inst } {
  if { [dict exists $::request_reach $inst] } {
    return [dict get $::request_reach $inst]
  }
  set allocator 0
  set other 0
  foreach output [output_iterms $inst] {
    set net [$output getNet]
    if { [llength [$net getBTerms]] > 0 } {
      set other 1
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match *__diode_* [[$load getMaster] getName]] } {
        continue
      }
      if { [combinational $load] } {
        lassign [request_reach $load] a o
        set allocator [expr { $allocator || $a }]
        set other [expr { $other || $o }]
      } elseif { [allocator_input $iterm] } {
        set allocator 1
      } else {
        set other 1
      }
    }
  }
  dict set ::request_reach $inst [list $allocator $other]
  return [list $allocator $other]
}

# The net that carries a request-derived net's held form, made on first use
proc held_net { net } {
  set name [$net getName]
  if { [dict exists $::held_nets $name] } {
    return [dict get $::held_nets $name]
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![combinational [$driver getInst]] } {
    error "eco: $name reaches an allocator register from the page requests but has no combinational driver"
  }
  set inst [$driver getInst]
  lassign [request_reach $inst] allocator other
  if { !$other } {
    # The allocator's alone: its request-derived inputs take their held forms in place
    foreach output [output_iterms $inst] {
      dict set ::held_nets [[$output getNet] getName] [$output getNet]
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [dict exists $::request_derived [[$iterm getNet] getName]] } {
        move_pin $iterm [held_net [$iterm getNet]]
      }
    }
    incr ::held_in_place
    return $net
  }
  # Shared: a copy beside it takes the held inputs and drives the allocator's side
  set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  set copy_name eco1_request_copy_$::request_copies
  incr ::request_copies
  set pins {}
  foreach out_iterm [output_iterms $inst] {
    set out_net [new_net ${copy_name}_[[$out_iterm getMTerm] getName]]
    dict set ::held_nets [[$out_iterm getNet] getName] $out_net
    lappend pins [[$out_iterm getMTerm] getName] $out_net
  }
  set output [dict get $::held_nets $name]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set input [$iterm getNet]
    if { [dict exists $::request_derived [$input getName]] } {
      set input [held_net $input]
    }
    lappend pins [[$iterm getMTerm] getName] $input
  }
  set kept_anchor $::eco_anchor
  set kept_site $::eco_site
  anchor_at [list $inst]
  set ::eco_site ""
  new_cell $master $copy_name $pins
  set ::eco_anchor $kept_anchor
  set ::eco_site $kept_site
  puts "eco: [plain_name $inst] ($master) reaches both the allocator and other logic from the page requests: copied as $copy_name"
  return $output
}

# The requests' forward cone through combinational cells, and the allocator inputs at its end
set ::request_reach [dict create]
set ::request_derived [dict create]
set ::held_nets [dict create]
set ::request_copies 0
set ::held_in_place 0
set request_roots {}
foreach lane {0 1 2 3} {
  lappend request_roots [register_net "g_lane\[$lane\].u_well_pipe.page_request" Q]
}
set allocator_pins {}
set pending $request_roots
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $::request_derived [$net getName]] } {
    continue
  }
  dict set ::request_derived [$net getName] $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [combinational $inst] } {
      foreach output [output_iterms $inst] {
        lappend pending [$output getNet]
      }
    } elseif { [allocator_input $iterm] } {
      lappend allocator_pins $iterm
    }
  }
}
if { [llength $allocator_pins] == 0 } {
  error "eco: the page requests reach no allocator register"
}

# Each lane's held request: an and2b beside the allocator's loads of the request
foreach lane {0 1 2 3} root $request_roots {
  set near {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ([allocator_input $iterm] || ([combinational $inst] && [lindex [request_reach $inst] 0])) } {
      lappend near $inst
    }
  }
  if { [llength $near] == 0 } {
    error "eco: lane $lane's page_request reaches no allocator register"
  }
  set ::eco_site ""
  anchor_at $near
  set held [new_net eco1_lane${lane}_request_held]
  new_cell and2b_1 eco1_lane${lane}_request_hold [list A_N $hold B $root X $held]
  dict set ::held_nets [$root getName] $held
}
foreach iterm $allocator_pins {
  move_pin $iterm [held_net [$iterm getNet]]
}
puts "eco: page requests held at [llength $allocator_pins] allocator register inputs, [dict size $::request_derived] nets\
  from the requests, $::held_in_place cells held in place and $::request_copies copied"

set ::eco_site allocator
anchor_at $count_registers

# Folds of pool_low into a driver: the driver's family, the family that computes its function or pool_low, the
# input pins that keep their nets, the new input pin, and whether it takes pool_low (1) or its complement (0).
# An inverting gate Y = !f gives Y || pool_low = !(f && !pool_low): one more series input on the same stage.
set ::fold_table [dict create \
  nor2 {o21ai {A A1 B A2} B1 0} nor3 {o31ai {A A1 B A2 C A3} B1 0} nor4 {o41ai {A A1 B A2 C A3 D A4} B1 0} \
  o21ai {o211ai {A1 A1 A2 A2 B1 B1} C1 0} o31ai {o311ai {A1 A1 A2 A2 A3 A3 B1 B1} C1 0} \
  o22ai {o221ai {A1 A1 A2 A2 B1 B1 B2 B2} C1 0} nand2 {nand3 {A A B B} C 0} nand3 {nand4 {A A B B C C} D 0} \
  inv {nand2 {A A} B 0} buf {or2 {A A} B 1} and2 {a21o {A A1 B A2} B1 1} and3 {a31o {A A1 B A2 C A3} B1 1} \
  and4 {a41o {A A1 B A2 C A3 D A4} B1 1}]
set ::fold_extra [dict create]
set ::fold_output [dict create]
dict for {from entry} $::fold_table {
  lassign $entry family map extra polarity
  dict set ::fold_extra $family $extra
  dict set ::fold_output $family [expr { [regexp {(ai|^nand\d)$} $family] ? "Y" : "X" }]
}

# For each pin of a group, its driver's fold: {pin family size {new_pin net ...} polarity}; empty where a driver
# has none. The copy keeps the driver's drive strength where the family has it.
proc fold_plan {items} {
  set plan {}
  foreach item $items {
    set net [[netlist_pin $item] getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^sky130_fd_sc_hd__(\w+?)_(\d+)$} [[[$driver getInst] getMaster] getName] -> from size] } {
      return ""
    }
    if { ![dict exists $::fold_table $from] } {
      return ""
    }
    lassign [dict get $::fold_table $from] family map extra polarity
    set chosen ""
    foreach candidate [list $size 1 2 4] {
      if { [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_$candidate] != "NULL" } {
        set chosen $candidate
        break
      }
    }
    if { $chosen == "" } {
      return ""
    }
    set inputs {}
    foreach {old new} $map {
      lappend inputs $new [[[$driver getInst] findITerm $old] getNet]
    }
    lappend plan [list $item $family $chosen $inputs $polarity]
  }
  return $plan
}

foreach lane {0 1 2 3} {
  set prefix "eco1_lane${lane}"
  set term [dict get $close_term $lane]
  set gate [netlist_inst [dict get $term gate]]
  set ::eco_site lane${lane}_update
  anchor_at [list $gate]

  # The lane's copy of pool_low, on the allocator's clock and reset, and inserted in the scan chain ahead of the
  # nearest flop of that clock
  set lane_next [new_net ${prefix}_pool_low_next]
  set pool_low [new_net ${prefix}_pool_low]
  set neighbour [nearest_scan_flop $count_register]
  set scan_in [$neighbour findITerm SCD]
  # Each pin of the term's positive group gets its net or pool_low from a copy of its own driver with pool_low
  # folded in, so that the path through it gains no stage (review R63: an a31o over the pages bits took 0.435 ns
  # at ss on the 27% route's lane 1, after the pages bit's o21ai_2, on a path with 0.042 ns to spare). A fold into
  # an inverting gate takes the complement, from the register's Q_N.
  set folds [fold_plan [dict get $term positive]]
  set complement 0
  foreach fold $folds {
    if { [lindex $fold 4] == 0 } {
      set complement 1
    }
  }
  set register_pins [list D $lane_next CLK [[$neighbour findITerm CLK] getNet] RESET_B [nearest_copy $reset] \
    SCD [$scan_in getNet] SCE [[$neighbour findITerm SCE] getNet] Q $pool_low]
  if { $complement } {
    set pool_low_n [new_net ${prefix}_pool_low_n]
    new_cell sdfrbp_1 ${prefix}_pool_low_reg [concat $register_pins [list Q_N $pool_low_n]]
  } else {
    new_cell sdfrtp_1 ${prefix}_pool_low_reg $register_pins
  }
  move_pin $scan_in $pool_low

  # The buffer goes halfway between the comparison and the register, so that it drives half of the wire
  set lane_anchor $::eco_anchor
  set ::eco_anchor ""
  set ::eco_site ""
  new_cell buf_4 ${prefix}_pool_low_buffer [list A $pool_next X $lane_next]
  set ::eco_anchor $lane_anchor
  set ::eco_site lane${lane}_update

  # pages == 7 || pool_low: folded into the positive group's drivers, or else a gate of its own on the pages bits;
  # its complement where the term's gate takes the pages bits inverted
  lassign [lmap item [dict get $term pages] {[netlist_pin $item] getNet}] pages2 pages1 pages0
  set connections [list A1 $pages0 A2 $pages1 A3 $pages2 B1 $pool_low]
  set early ""
  if { [llength [dict get $term positive]] > 0 && $folds != "" } {
    foreach fold $folds {
      lassign $fold item family size inputs polarity
      set iterm [netlist_pin $item]
      set source [$iterm getNet]
      set name "${prefix}_[lindex $item 1]_fold"
      set output [new_net ${name}_out]
      set pins {}
      foreach {pin net} $inputs {
        lappend pins $pin $net
      }
      lappend pins [dict get $::fold_extra $family] [expr { $polarity ? $pool_low : $pool_low_n }]
      lappend pins [dict get $::fold_output $family] $output
      new_cell ${family}_$size $name $pins
      move_pin $iterm $output
      puts "eco: lane $lane, [lindex $item 0]/[lindex $item 1] from [$source getName] to ${family}_$size $name"
    }
  } elseif { [llength [dict get $term positive]] > 0 } {
    puts "eco: lane $lane, a driver of the positive group has no fold, so the pages bits get a gate of their own"
    set early [new_net ${prefix}_pages_or_pool_low]
    # An a31o_1: its smaller inputs load the pages bits less. With the a31o_2, lane 3's gate made the switch's
    # clock-gate enable 0.033 ns late at ss on the release database; swapped for an a31o_1 on all four lanes
    # with the same parasitics, the worst setup slack read +0.012 ns (a timing query of the project's own).
    new_cell a31o_1 ${prefix}_pages_or_pool_low_gate [concat $connections [list X $early]]
    foreach item [dict get $term positive] {
      move_pin [netlist_pin $item] $early
    }
  }
  # Where the term takes the pages factor both ways, the complement is an inverter on the new gate's output, or a
  # gate of its own where the positive group took folds. A
  # second gate on the pages bits loaded them with 4.5 fF more, and in lane 0 on the lanes-west database at 25% the
  # bypass mux of a pages bit (an o21ai_0) then reached 0.96 ns of slew and made the term the latest input of the
  # switch's clock gate (-0.285 ns at ss, against M7_25's own -0.058 ns).
  if { [llength [dict get $term negative]] > 0 } {
    set early_low [new_net ${prefix}_pages_or_pool_low_n]
    if { $early != "" } {
      new_cell inv_1 ${prefix}_pages_or_pool_low_inv [list A $early Y $early_low]
    } else {
      new_cell a31oi_2 ${prefix}_pages_or_pool_low_n_gate [concat $connections [list Y $early_low]]
    }
    foreach item [dict get $term negative] {
      move_pin [netlist_pin $item] $early_low
    }
  }
  puts "eco: lane $lane, term at [$gate getName], scan chain entered ahead of [$neighbour getName]"
}

place_new_cells
finish_eco
