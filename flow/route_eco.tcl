# Clock leaf and hold repair on the routed database
#
# Reads the routed database (5_route_drt.odb), times it with extracted parasitics at both corners, gives the
# registers of any clock leaf over the clock-pin slew limit buffers of their own (clock_leaves.tcl), and puts a
# delay cell ahead of every endpoint that misses hold by the margin, where setup allows. The cells are made and
# joined in the database, not by the resizer: on the routed block the resizer's repair stopped in the global
# router's estimates (RSZ-0074, GRT-0029) or in its callback (signal 11). Only the new cells move, the changed
# nets are routed again, and the result is written as 5_route.odb for the final stage. ROUTE_ECO = 0 copies
# the database unchanged.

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

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_drt.spef
read_parasitics $::env(RESULTS_DIR)/5_route_drt.spef
eco_slack "before"

# On the first A4 route, stopped after eight rounds, the router stopped on that route's own wires as
# non-orthogonal ones (DRT-1010), so a route that did not end clean passes unchanged, hold misses and all
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $route_violations > 0 } {
  puts "route_eco: the route ended with $route_violations violations"
}
if { $::env(ROUTE_ECO) == 0 || $route_violations > 0 } {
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

# Clock leaves over the slew limit
set new_cells {}
set changed_nets [dict create]
source $::env(FLOW_DIR)/clock_leaves.tcl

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

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_eco: [llength $new_cells] new cells ([llength $leaf_cells] clock buffers), [dict size $changed_nets] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_route_eco.spef
eco_slack "after"
puts [format "route_eco: after, %d register clock pins over %.3f ns at ss" [llength [slow_clock_pins $leaf_slew_limit]] \
  $leaf_slew_limit]

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "route_eco: written"
