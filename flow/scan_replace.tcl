# Scan flops in place of plain ones, on the synthesized database before the floorplan reads it
#
# This runs in a session of its own without the SDC. Replacing a flop destroys the instance, and with the
# SDC loaded OpenSTA would drop it from every exception that names it. An exception whose list then runs
# empty is written back as a blanket one (set_false_path -hold -from clk, for one). 1_synth.sdc was written
# from the same names, so it reads the swapped database as it is.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Each sky130 flop dfXX or edfXX has a scan twin sdfXX or sedfXX with the same pins plus SCD and SCE.
# Both stay open until the chains are stitched after the first placement, so that the floorplan's repair
# does not chase an unbuffered scan enable on every flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> flop] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if { $scan_master == "NULL" } {
    utl::error FLW 21 "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
write_db $::env(SCAN_ODB)
