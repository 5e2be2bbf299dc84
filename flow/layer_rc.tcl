# Layer and via parasitics: the platform's, with the contact and via resistances that sign-off extracts with
#
# The platform gives via3 0.377 ohm and via4 0.006 ohm a cut, against 3.41 and 0.38 ohm in sign-off's extraction. On
# the first route of release 1.5 the flow's extraction read a lane's path to the switch's clock-gate enable 0.37 ns
# faster than sign-off's (+0.248 against -0.106 ns at ss), and the route's repairs stopped short of it. Every stage
# from the floorplan on estimates with these figures, and the database carries them into every extraction.
if { [info exists ::env(PLATFORM_DIR)] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
  if { $tech != "NULL" } {
    [$tech findLayer $layer] setResistance $ohms
  }
}
