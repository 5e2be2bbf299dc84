# The routed database made ready for the finish
#
# Reads the routed database (5_route_drt.odb), joins the supply pins of dont_touch cells, names nets apart from
# cells, and writes it as 5_route.odb for the final stage. The repairs that this stage once made on the route
# now run in the route stage's own session (flow/route_repairs.tcl), where their nets are routed in place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route_drt.sdc
set block [ord::get_db_block]

# Supply pins of dont_touch cells
# global_connect passes over dont_touch cells, so the tree stage's read-capture delay cells had no supply
# pins joined (888 pins on A4 at 25%). They are joined here.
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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "route_eco: written"
