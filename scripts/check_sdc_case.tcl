# Read-back of a hand-off functional SDC as delivered: the block's netlist with one corner's Liberty, the SDC read
# with no environment of the project's, and test_mode and scan_en at logic 0 on every pin that they reach

source [file join [file dirname [info script]] open_items.tcl]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_CELL)
read_sdc $::env(CHECK_SDC)

foreach name {test_mode scan_en} {
  set port [get_ports -quiet $name]
  if { $port == "" } {
    check 0 "sdc: no port $name in $::env(CHECK_NETLIST)"
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  check [expr { $value == "0" }] "sdc: $name reads logic $value at its port"
  # The port's net and every net behind its buffers
  set loads 0
  set other {}
  set nets [list [get_nets -quiet $name]]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "" || [lsearch -exact $seen [get_full_name $net]] >= 0 } {
      continue
    }
    lappend seen [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [get_property $cell ref_name]] } {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          lappend nets [get_nets -quiet -of_objects $out]
        }
        continue
      }
      incr loads
      set load_value [sta::pin_sim_logic_value $pin]
      if { $load_value != "0" } {
        lappend other "[get_full_name $pin] $load_value"
      }
    }
  }
  check [expr { $loads > 0 && [llength $other] == 0 }] \
    "sdc: $name is logic 0 at all $loads pins behind its buffers[expr { [llength $other] ? ", except [lrange $other 0 4]" : "" }]"
}

if { $failures } {
  puts "check_sdc_case: $failures failed"
  exit 1
}
puts "check_sdc_case: passed"
