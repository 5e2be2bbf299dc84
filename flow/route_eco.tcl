# Clock, timing and hold repair on the routed database
#
# Reads the routed database (5_route_drt.odb), times it with extracted parasitics at both corners, gives the
# registers of any clock leaf over the clock-pin slew limit buffers of their own (clock_leaves.tcl), repairs
# slew, capacitance and setup with the resizer where asked, balances the SRAM clock pins on leaves of their own
# against the registers (sram_clocks.tcl), upsizes cells for setup, slew and capacitance (route_sizing.tcl), and
# puts a delay cell ahead of every endpoint that misses hold by the margin, where setup allows. Only the new and
# resized cells move, every net whose pins changed or moved is routed again, and the result is written as
# 5_route.odb for the final stage. ROUTE_ECO = 0 copies the database unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route_drt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Supply pins of dont_touch cells
# global_connect passes over dont_touch cells, so the tree stage's read-capture delay cells had no supply
# pins joined (888 pins on A4 at 25%). They are joined here, on both paths through this stage.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Nets named as an instance
# The clock structure's own cells gave their output nets their own names until the tree stage was
# corrected, and a netlist cannot hold a wire and an instance of one name, so Yosys could not read the
# written netlist. Such a net takes the name with _net, as the tree stage now gives it.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "route_eco: $renamed nets renamed apart from their cells"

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
# alone until the last extraction below (EST-0027).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_drt.spef
read_parasitics $::env(RESULTS_DIR)/5_route_drt.spef
eco_slack "before"
eco_limits "before,"

# Router violations left by the route
# The changed nets are routed in a copy where every other route is held, so a route that did not end clean
# is repaired too: its own violations stay as they were, and the repairs still reach its clock, hold and
# antenna misses.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route_eco: the route ended with $route_violations violations"
if { $::env(ROUTE_ECO) == 0 } {
  puts "route_eco: the database passes unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  puts "route_eco: written"
  exit
}

# Fill out, but for the ECO sites' boxes, which must stay free of the cells added here
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" && ![string match eco_site_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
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
# The resizer works on the extracted parasitics here, with the closing notes' ECO recipe: no estimates from
# the global router, which holds no routes of this database. Slew is held 20% and setup 0.1 ns inside the
# limits. It runs only with ROUTE_ECO_RESIZE = 1. The nets that it makes have no parasitics until the route,
# so it sizes its buffers for their pins alone: on M7_25's copy its 142 buffers and 400 resized cells took
# setup at ss from -0.013 to -1.366 ns and the slew misses from 250 to 379 pins once routed and extracted.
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

# Setup, slew and capacitance by sizing
if { $::env(ROUTE_ECO_SIZE) == 1 } {
  source $::env(FLOW_DIR)/route_sizing.tcl
}

# Delay cells ahead of hold endpoints
# One cell an endpoint a round, the larger where the endpoint misses by more than 0.1 ns. A cell costs about
# three times its fast-corner delay at ss, so an endpoint keeps its cell only while its setup slack stays
# above that. New nets have no parasitics until the route, which the last extraction below corrects.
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
    set name "route_eco_hold_[llength $new_cells]"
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
  }
  puts "route_eco: hold round $round, [llength $misses] endpoints under $margin ns, $inserted delay cells added"
  if { $inserted == 0 } {
    break
  }
}
dict for {pin_name reason} $skipped {
  puts "route_eco: not repaired $pin_name ($reason)"
}

# Only new and resized cells move
set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
set state_edited [placement_state $block]
dict for {name entry} $state_edited {
  if { ![dict exists $state_before $name] || [lindex [dict get $state_before $name] 0] != [lindex $entry 0] } {
    dict set movable $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were joined, left, resized or moved since a recorded state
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

# Route with every other route held
# Given a routed database, the detailed router routes the whole die again: on a copy of M7_25's route with
# 2,483 nets changed, its first round ended with 489,666 violations. The changed nets are therefore routed as
# the ECO revisions' are, in a session of their own on a DEF in which every other route is a special net of
# the same shapes, and their wires are then encoded here. Nets that end with no wire are reported.
proc route_held { net_names stem before } {
  set block [ord::get_db_block]
  set names {}
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names $name
    }
  }
  set work $::env(OBJECTS_DIR)/route_eco_$stem
  file mkdir $work
  set list [open $work/nets.txt w]
  puts $list [join $names "\n"]
  close $list
  write_def $work/start.def

  # New and moved cells, so that held wires over their pins are routed again too
  # On the clean-checkout run's route, the held routes left met1 shorts and spacing errors where held wires
  # crossed the new diodes and delay cells.
  set cells [open $work/cells.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] } {
      continue
    }
    set bounds [$inst getBBox]
    puts $cells "$name [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]"
  }
  close $cells

  set eco_dir [file normalize $::env(FLOW_DIR)/../eco]
  exec $::env(PYTHON_EXE) $eco_dir/held_routes.py hold --def $work/start.def --nets $work/nets.txt \
    --cells $work/cells.txt --tech-lef $::env(TECH_LEF) --out $work/held.def >@ stdout 2>@ stderr

  # Nets released from over those cells lose their wires here
  set list [open $work/nets.txt]
  set names [split [string trim [read $list]] "\n"]
  close $list
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }

  # Up to 30 rounds: after eight, the clean-checkout run's held routes still had 4 and 15 violations
  exec env ECO_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ECO_THREADS=$::env(NUM_CORES) \
    ECO_HELD_DEF=$work/held.def ECO_FLOW_DIR=$::env(FLOW_DIR) ECO_ROUTE_ITERATIONS=29 ECO_REPORTS=$work \
    ECO_ROUTED_DEF=$work/routed.def openroad -no_splash -exit $eco_dir/route_held.tcl >@ stdout 2>@ stderr
  exec $::env(PYTHON_EXE) $eco_dir/held_routes.py wires --nets $work/nets.txt --routed $work/routed.def \
    --out $work/wires.tcl >@ stdout 2>@ stderr
  source $work/wires.tcl

  set report [open $work/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  set open {}
  foreach name $names {
    if { [[$block findNet $name] getWire] == "NULL" } {
      lappend open $name
    }
  }
  puts "route_eco: $stem route of [llength $names] nets, $violations router violations, [llength $open] nets without\
    a wire [lrange $open 0 9]"
  return $violations
}

set state_after [placement_state $block]
lassign [changed_since $state_before $state_after] nets counts cells
foreach name [dict keys $changed_nets] {
  dict set nets $name 1
}
puts "route_eco: [dict get $counts added] cells added ([llength $leaf_cells] clock buffers, [llength $sram_cells] SRAM\
  clock delay cells), [dict get $counts resized] resized, [dict get $counts removed] removed,\
  [dict size $nets] nets routed again"
global_route -end_incremental
route_held [dict keys $nets] changed $state_before

# The new wires get the antenna repair too, and the nets of its diodes and of any cell it moved are routed again
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas]
  puts "route_eco: antenna check $round, check_antennas returned $violations"
  if { $violations == 0 || $round == 3 } {
    break
  }
  set state_before [placement_state $block]
  if { [catch { repair_antennas } message] } {
    puts "route_eco: antenna repair stopped ($message), legalizing its diodes with a wider reach"
    detailed_placement -max_displacement {2000 400}
  }

  # New diodes legalized with the padding round conb_1
  # repair_antennas places its diodes without the placement padding, and on the clean-checkout run's route one
  # ended inside a conb_1's padding, which stopped the stage at its placement check (DPL-0011).
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $state_before [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [changed_since $state_before [placement_state $block]] nets counts
  route_held [dict keys $nets] antenna_$round $state_before
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_route_eco.spef
eco_slack "after"
eco_limits "after,"
puts [format "route_eco: after, %d register clock pins over %.3f ns at ss" [llength [slow_clock_pins $leaf_slew_limit]] \
  $leaf_slew_limit]

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "route_eco: written"
