# Timing repair on the routed database, as an ECO
#
# The flow repairs timing after the tree with placement parasitics; on the routed block the extracted wires
# move slack by tenths of a nanosecond (the first lanes-west route read -3.591 ns setup and -0.206 ns hold at
# sign-off). This stage reads the routed database (5_route_drt.odb), extracts it, repairs setup and then hold
# against the extracted parasitics at both corners, legalizes only the new and resized cells, routes the
# block again from new guides, and writes 5_route.odb for the final stage.
#
# ROUTE_ECO = 0 copies the database unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route_drt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_slack { label } {
  set setup [expr { 1e9 * [sta::worst_slack_scene slow max] }]
  set hold [expr { 1e9 * [sta::worst_slack_scene fast min] }]
  set hold_slow [expr { 1e9 * [sta::worst_slack_scene slow min] }]
  puts [format "route_eco: %s setup %.3f ns (slow), hold %.3f ns (fast), %.3f ns (slow)" $label $setup $hold $hold_slow]
}

# Extracted parasitics, read for each corner. The repair's own estimates (for new and changed nets) come
# from the placement: with the global router's source, rebuffering builds its trees from global routes
# that the routed database does not have (RSZ-0074).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_drt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_slack "before"

if { $::env(ROUTE_ECO) == 0 } {
  puts "route_eco: ROUTE_ECO = 0, the database passes unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  puts "route_eco: written"
  exit
}

# What each instance and net looked like before the repair
set before_master [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# The router's incremental session needs its own routes of every net: rebuffering builds its trees from
# them (RSZ-0074 on a net without one), and a resize outside a session that never routed stopped
# OpenROAD (signal 11 in the router's callback). So the block is first routed globally again, with the
# stage's settings; the detailed router later routes every net from these guides.
remove_fillers
source $::env(FLOW_DIR)/pre_grt.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
eco_slack "repaired, before legalization"

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_master $name] \
    && [dict get $before_master $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved or changed master, are routed again
set changed_insts [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_master $name] } {
    dict set changed_insts $name 1
    incr added
  } elseif { [dict get $before_master $name] != [[$inst getMaster] getName] } {
    dict set changed_insts $name 1
    incr resized
  } elseif { [dict get $before_location $name] != [$inst getLocation] } {
    dict set changed_insts $name 1
  }
}
set rerouted 0
set reroute {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $before_pins $name] || [dict get $before_pins $name] != [net_pins $net] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed_insts [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    lappend reroute $net
  }
}

foreach net $reroute {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "route_eco: $added cells added, $resized resized, [dict size $changed_insts] changed or moved, $rerouted nets routed again"

global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The new wires get the antenna repair too
for { set round 1 } { $round <= 2 } { incr round } {
  set violations [check_antennas]
  puts "route_eco: antenna round $round, check_antennas returned $violations"
  if { $violations == 0 } {
    break
  }
  if { [catch { repair_antennas } message] } {
    puts "route_eco: antenna repair stopped ($message), legalizing its diodes with a wider reach"
    detailed_placement -max_displacement {2000 400}
  }
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
eco_slack "after"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "route_eco: written"
