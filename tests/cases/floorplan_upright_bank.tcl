# Failing case for scripts/check_floorplan.tcl: the first bank SRAM set upright where it stands
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_bank_sram* [$inst getName]] } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] set upright"
    break
  }
}
