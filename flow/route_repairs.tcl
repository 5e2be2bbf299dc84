# Clock, timing and hold repair on the detailed route, routed in place
#
# Sourced at the top level by post_drt.tcl, in the route stage's session, once the route and its antenna rounds
# have ended clean, with ROUTE_ECO = 1. It times the route with extracted parasitics at both corners, gives the
# registers of any clock leaf over the clock-pin slew limit buffers of their own (clock_leaves.tcl), repairs
# slew, capacitance and setup with the resizer where asked, balances the SRAM clock pins on leaves of their own
# against the registers (sram_clocks.tcl), upsizes cells for setup, slew and capacitance (route_sizing.tcl), puts
# a repeater on each long net that sizing leaves over the slew target (route_repeaters.tcl), and puts a delay
# cell ahead of every endpoint that misses hold by the margin, where setup allows. Only the new and resized
# cells move; every net whose pins changed or moved loses its wires and is routed again by the global
# and detailed routers of this session, which keep every other wire as it is. The antenna rounds then run on
# the new wires. The stage's SDC is the global route's.

set block [ord::get_db_block]
set ::route_repair_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
# The route stage's session applies no dont_use list, so the sizing here could take the kit's probe cells, whose
# metal reaches every layer: on the 27% route with the second SRAM clock balance a buffer became a probec_p_8 that
# the grid did not reach, and the final report stopped on PSM-0069
set_dont_use $::env(DONT_USE_CELLS)

# Only masters that the route already holds
# The router of this session keeps its pin access for the masters that it has seen. Two routes of the ingest
# change stopped on signal 11 in its pin access (FlexPA) in the first incremental route after the repairs, and
# their slew sizing could take sizes that the design held nowhere. Every other master is dont_use here.
set ::route_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::route_masters [[$inst getMaster] getName] 1
}
set unseen {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] == "CORE" && ![dict exists $::route_masters [$master getName]] } {
      lappend unseen [$master getName]
    }
  }
}
set_dont_use $unseen
puts "route_eco: [dict size $::route_masters] masters in the route, [llength $unseen] others dont_use"
set_propagated_clock [all_clocks]

proc eco_slack { label } {
  set setup [expr { 1e9 * [sta::worst_slack_scene slow max] }]
  set hold [expr { 1e9 * [sta::worst_slack_scene fast min] }]
  set hold_slow [expr { 1e9 * [sta::worst_slack_scene slow min] }]
  puts [format "route_eco: %s setup %.3f ns (slow), hold %.3f ns (fast), %.3f ns (slow)" $label $setup $hold $hold_slow]
}

proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins over the SDC's slew and capacitance limits at the slow corner
proc limit_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set counts [dict create slew 0 capacitance 0]
  set kind ""
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance)} $line -> kind] } {
      continue
    }
    if { $kind != "" && [string match "*(VIOLATED)*" $line] } {
      dict incr counts $kind
    }
  }
  return $counts
}

proc eco_limits { label } {
  set counts [limit_misses]
  puts [format "route_eco: %s %d pins over the slew limit and %d over the capacitance limit at ss" $label \
    [dict get $counts slew] [dict get $counts capacitance]]
}

# Extracted parasitics
# No estimates are made: with placement estimates under the extracted ones, the resizer stopped
# (EST-0104, inconsistent parasitics state). Nets that the repairs make or change therefore count their pins
# alone until the finish stage extracts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
eco_slack "before"
eco_limits "before,"

# Fill, of which the route stage has none until after this file, but for the ECO sites' boxes, which must stay
# free of the cells added here
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" && ![string match eco_site_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}

# The global route's settings: layer adjustments, the met4 blockages (kept as they are), the wrappers
source $::env(FLOW_DIR)/pre_grt.tcl
global_route -start_incremental

# Master, place and nets of every cell, to find what the repairs changed
proc placement_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}
set state_before [placement_state $block]

# Clock leaves over the slew limit
set new_cells {}
set changed_nets [dict create]
source $::env(FLOW_DIR)/clock_leaves.tcl

# Slew, capacitance and setup
# The resizer works on the extracted parasitics. Slew is held 20% and setup 0.1 ns inside the limits. It runs
# only with ROUTE_ECO_RESIZE = 1. The nets that it makes have no parasitics until the finish, so it sizes its
# buffers for their pins alone: on M7_25's copy its 142 buffers and 400 resized cells took setup at ss from
# -0.013 to -1.366 ns and the slew misses from 250 to 379 pins once routed and extracted.
if { [env_var_equals ROUTE_ECO_RESIZE 1] } {
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp
  puts "route_eco: the resizer's repair added [expr { [llength [$block getInsts]] - $cells_before }] cells"
  eco_slack "resizer repair,"
  eco_limits "resizer repair,"
}

# SRAM clock pins on leaves of their own
source $::env(FLOW_DIR)/sram_clocks.tcl

# Setup, slew and capacitance by sizing, then repeaters on the long nets that sizing leaves over the slew target
set repeaters {}
set clock_repeaters {}
if { $::env(ROUTE_ECO_SIZE) == 1 } {
  source $::env(FLOW_DIR)/route_sizing.tcl
  source $::env(FLOW_DIR)/route_repeaters.tcl
}

# Delay cells ahead of hold endpoints
# One cell an endpoint a round, the larger where the endpoint misses by more than 0.1 ns. A cell costs about
# three times its fast-corner delay at ss, so an endpoint keeps its cell only while its setup slack stays
# above that. New nets have no parasitics until the finish stage extracts them.
# The rounds run after the first repairs and again after the second SRAM clock balance (review R65: on W27b that
# balance added 107 early-leaf delay cells after the hold round and left hold at -0.004 ns at ff). A call adds
# its cells to the caller's new_cells and its nets to changed_nets and returns the number of cells added.
proc hold_rounds { label } {
  upvar 1 block block new_cells new_cells changed_nets changed_nets
  set added 0
  set margin $::env(ROUTE_ECO_HOLD_MARGIN)
  set skipped [dict create]
  set core [$block getCoreArea]
  for { set round 1 } { $round <= 4 } { incr round } {
    # Path ends go stale once the netlist changes, so every figure is read first
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend misses [list [get_full_name [$path_end pin]] [expr { 1e9 * [$path_end slack] }]]
    }
    set candidates {}
    foreach miss $misses {
      lassign $miss pin_name slack
      set pin [get_pins $pin_name]
      lappend candidates [list $pin_name $slack [get_property $pin slack_max]]
    }

    set inserted 0
    foreach candidate $candidates {
      lassign $candidate pin_name slack setup
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      if { $iterm == "NULL" || [dict exists $skipped $pin_name] } {
        continue
      }
      set missing [expr { $margin - $slack }]
      set master [expr { $missing > 0.1 ? "sky130_fd_sc_hd__dlygate4sd3_1" : "sky130_fd_sc_hd__dlygate4sd1_1" }]
      set cost [expr { $missing > 0.1 ? 1.2 : 0.6 }]
      if { $setup < $cost + $::env(SETUP_SLACK_MARGIN) } {
        dict set skipped $pin_name [format "hold %.3f ns, setup %.3f ns" $slack $setup]
        continue
      }

      set net [$iterm getNet]
      set index [llength $new_cells]
      while { [$block findInst route_eco_hold_$index] != "NULL" || [$block findNet route_eco_hold_${index}_net] != "NULL" } {
        incr index
      }
      set name "route_eco_hold_$index"
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType SIGNAL
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $delayed
      $iterm disconnect
      $iterm connect $delayed
      dict set changed_nets [$net getName] $net

      # At the endpoint's pin, kept inside the core; the legalizer finds the nearest free site
      set box [$iterm getBBox]
      set x [expr { max([$core xMin], min([$core xMax] - 10000, ([$box xMin] + [$box xMax]) / 2)) }]
      set y [expr { max([$core yMin], min([$core yMax] - 10000, ([$box yMin] + [$box yMax]) / 2)) }]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend new_cells $cell
      incr inserted
      incr added
    }
    puts "route_eco: ${label}hold round $round, [llength $misses] endpoints under $margin ns, $inserted delay cells added"
    if { $inserted == 0 } {
      break
    }
  }
  dict for {pin_name reason} $skipped {
    puts "route_eco: not repaired $pin_name ($reason)"
  }
  return $added
}
hold_rounds ""

# The register port's reset input in shift mode
# The functional SDC takes reg_rst_n's hold as false, since it reaches only the first stage of its synchronizer
# there, so no hold repair sees the shift mode's removal check from that port through the test-mode reset bypass
# into the register port's flops. It stood at +0.025 ns at ff on release 1.2, at -0.001 ns on the 27% outline
# behind a clkdlybuf4s15_1 as the port's input buffer, and at +0.044 ns on release 1.4 behind a clkdlybuf4s25_1
# (u_regs.reg_rdata[29], through u_reg_reset's bypass). That buffer becomes a clkdlybuf4s50_1, of the same
# footprint, which takes the removal to +0.191 ns at ff on release 1.4's route (shift mode then reads its scan data's
# +0.087 ns) for 0.27 ns of the functional mode's bound on reg_rst_n at ss.
set reset_port [$block findBTerm reg_rst_n]
if { $reset_port != "NULL" && [$reset_port getNet] != "NULL" } {
  foreach iterm [[$reset_port getNet] getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {__(buf_[0-9]+|clkbuf_[0-9]+|clkdlybuf4s(15|18|25)_1)$} $name] } {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
      puts "route_eco: reg_rst_n's input buffer [$inst getName] from [string map {sky130_fd_sc_hd__ {}} $name] to clkdlybuf4s50_1"
    }
  }
}
global_connect

# Nets whose pins were joined, left, resized or moved
proc changed_since { before after } {
  set nets [dict create]
  set counts [dict create added 0 resized 0 removed 0]
  dict for {name entry} $after {
    if { ![dict exists $before $name] } {
      dict incr counts added
      foreach {pin net} [lindex $entry 3] {
        dict set nets $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if { $old eq $entry } {
      continue
    }
    if { [lindex $old 0] != [lindex $entry 0] } {
      dict incr counts resized
    }
    set moved [expr { [lrange $old 0 2] ne [lrange $entry 0 2] }]
    set old_nets [dict create {*}[lindex $old 3]]
    set new_nets [dict create {*}[lindex $entry 3]]
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
      set old_net [expr { [dict exists $old_nets $pin] ? [dict get $old_nets $pin] : "" }]
      set new_net [expr { [dict exists $new_nets $pin] ? [dict get $new_nets $pin] : "" }]
      if { $moved || $old_net ne $new_net } {
        foreach net [list $old_net $new_net] {
          if { $net ne "" } {
            dict set nets $net 1
          }
        }
      }
    }
  }
  dict for {name entry} $before {
    if { ![dict exists $after $name] } {
      dict incr counts removed
      foreach {pin net} [lindex $entry 3] {
        dict set nets $net 1
      }
    }
  }
  return [list $nets $counts]
}

# Only new and resized cells move, and the tie cells. The legalizer keeps a placed conb_1's padding clear but not a
# locked one's: in a clean make signoff of 7b59fa3 it put one of the 113 movable cells inside the padding of the
# link SRAM's tie cell u_link_sram.u_macro_115, and check_placement stopped the stage (DPL-0033). Left placed, a tie
# cell is moved only where its padding is broken, and changed_since below routes its net again. Every net whose pins
# changed or moved then loses its wires, both routers of this session route it again, and the antenna rounds follow.
proc route_changes { state_before new_cells changed_nets } {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $new_cells {
    dict set movable [$inst getName] 1
  }
  dict for {name entry} [placement_state $block] {
    if { ![dict exists $state_before $name] || [lindex [dict get $state_before $name] 0] != [lindex $entry 0] } {
      dict set movable $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]]
         && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  lassign [changed_since $state_before [placement_state $block]] nets counts
  foreach name [dict keys $changed_nets] {
    dict set nets $name 1
  }
  set destroyed 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  route_again
  puts "route_eco: the in-place route of [dict size $nets] nets ($destroyed unrouted) ended with [route_violations] violations"
  antenna_rounds "repairs" 5
  puts "route_eco: after the antenna rounds, [route_violations] router violations"
  return $counts
}

set counts [route_changes $state_before $new_cells $changed_nets]
puts "route_eco: [dict get $counts added] cells added ([llength $leaf_cells] clock buffers, [llength $early_cells]\
  early-leaf and [llength $sram_cells] SRAM clock delay cells, [llength $repeaters] repeaters, [llength $clock_repeaters]\
  clock repeaters), [dict get $counts resized] resized, [dict get $counts removed] removed"

# Figures on the new route
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
eco_slack "after"
eco_limits "after,"
puts [format "route_eco: after, %d register clock pins over %.3f ns at ss" [llength [slow_clock_pins $leaf_slew_limit]] \
  $leaf_slew_limit]

# SRAM clocks and early leaves again, on the routed delay cells
# The first balance times the delay cells that it adds without their wires. On the 27% outline bank 2's read clock
# took a clkbuf_2 planned to bring it to about 3.32 ns at ss, and the final extraction read 3.628 ns, over the 3.5 ns
# insertion limit and 0.79 ns after the earliest register; bank 0's read clock read 3.493 ns. The balance runs once
# more on the extraction of the routed repairs, where a late pin loses its own delay cells first.
global_route -start_incremental
set state_before [placement_state $block]
set new_cells {}
set changed_nets [dict create]
source $::env(FLOW_DIR)/sram_clocks.tcl
lassign [changed_since $state_before [placement_state $block]] nets counts
if { [dict size $nets] > 0 || [dict size $changed_nets] > 0 } {
  hold_rounds "after the second SRAM clock balance, "
}
if { [dict size $nets] == 0 && [dict size $changed_nets] == 0 } {
  global_route -end_incremental
  puts "route_eco: the second SRAM clock balance changed nothing"
} else {
  set counts [route_changes $state_before $new_cells $changed_nets]
  puts "route_eco: second SRAM clock balance, [dict get $counts added] cells added, [dict get $counts resized] resized,\
    [dict get $counts removed] removed"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  read_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
  eco_slack "second SRAM clock balance,"
  eco_limits "second SRAM clock balance,"
}

# Slew after the last diode round
# The antenna rounds above add diodes to the nets that the repairs routed again, after those nets were timed, and
# each diode loads the far end of its wire: on another machine's route the link table's addr1[1] ended with 66
# diodes at 0.946 ns at ss. Sizing and repeaters therefore run again on every pin still over the target, each time
# followed by the in-place route and the antenna rounds, up to two more times.
for { set late 1 } { $late <= 2 && $::env(ROUTE_ECO_SIZE) == 1 } { incr late } {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set over [llength [limit_pins $slew_target]]
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts [format "route_eco: late pass %d, %d pins over %.3f ns at ss after the antenna rounds" $late $over $slew_target]
  if { $over == 0 } {
    break
  }
  global_route -start_incremental
  set state_before [placement_state $block]
  set new_cells {}
  set changed_nets [dict create]
  source $::env(FLOW_DIR)/route_sizing.tcl
  source $::env(FLOW_DIR)/route_repeaters.tcl
  lassign [changed_since $state_before [placement_state $block]] nets counts
  if { [dict size $nets] == 0 && [dict size $changed_nets] == 0 } {
    global_route -end_incremental
    puts "route_eco: late pass $late changed nothing"
    break
  }
  set counts [route_changes $state_before $new_cells $changed_nets]
  puts "route_eco: late pass $late, [dict get $counts added] cells added, [dict get $counts resized] resized"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  read_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
  eco_slack "late pass $late,"
  eco_limits "late pass $late,"
}

# Late clock pass (clock_leaves.tcl), on the extraction of everything routed so far
global_route -start_incremental
set state_before [placement_state $block]
set new_cells {}
set changed_nets [dict create]
late_clock_pass $late_leaf_slew $late_leaf_arrival
lassign [changed_since $state_before [placement_state $block]] nets counts
if { [dict size $nets] == 0 && [dict size $changed_nets] == 0 } {
  global_route -end_incremental
  puts "route_eco: the late clock pass changed nothing"
} else {
  set counts [route_changes $state_before $new_cells $changed_nets]
  puts "route_eco: late clock pass, [dict get $counts added] cells added, [dict get $counts resized] resized"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  read_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
  eco_slack "late clock pass,"
  eco_limits "late clock pass,"
}
set left [late_clock_leaves $late_leaf_slew $late_leaf_arrival]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
    lappend register_pins $iterm
  }
}
lassign [arrival_range $register_pins] early late
puts [format "route_eco: after the late clock pass, %d leaves with a register clock pin over %.3f ns or %.3f ns at ss;\
  register clock pins of clk at %.3f to %.3f ns at ss" [dict size $left] $late_leaf_slew $late_leaf_arrival $early $late]

# Hold on the final extraction
# The hold rounds before each in-place route time their delay cells and the second balance's clock cells without
# wires. On the release run of W27 the hold round after the second balance found nothing, and the extraction of its
# routed cells read -0.002 ns at ff, which signoff read as -0.004 ns (lane 1's well pipe, whose clock the balance had
# loaded). The rounds run once more here on the extraction of everything routed so far, and their cells are routed
# in place and extracted in turn.
if { 1e9 * [sta::worst_slack_scene fast min] < $::env(ROUTE_ECO_HOLD_MARGIN) } {
  global_route -start_incremental
  set state_before [placement_state $block]
  set new_cells {}
  set changed_nets [dict create]
  if { [hold_rounds "on the final extraction, "] == 0 } {
    global_route -end_incremental
    puts "route_eco: hold on the final extraction, no delay cell added"
  } else {
    set counts [route_changes $state_before $new_cells $changed_nets]
    puts "route_eco: hold on the final extraction, [dict get $counts added] cells added"
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
    read_parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
    eco_slack "hold on the final extraction,"
    eco_limits "hold on the final extraction,"
  }
}

# Diodes on each net
set diodes [dict create]
foreach inst [$block getInsts] {
  if { [string match *diode* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        dict incr diodes [[$iterm getNet] getName]
      }
    }
  }
}
set heavy [lsort -integer -decreasing -stride 2 -index 1 $diodes]
set total 0
set over_ten 0
dict for {name count} $diodes {
  incr total $count
  if { $count >= 10 } {
    incr over_ten
  }
}
puts "route_eco: $total diodes on [dict size $diodes] nets, $over_ten nets with 10 or more"
foreach {name count} [lrange $heavy 0 19] {
  puts "route_eco: diodes $count on $name"
}

# Slew at the SRAM inputs
set sram_slews {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend sram_slews [list [get_property [sta_pin $iterm] slew_max] "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set sram_slews [lsort -real -decreasing -index 0 $sram_slews]
foreach entry [lrange $sram_slews 0 4] {
  puts [format "route_eco: SRAM input %s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
