# Scan chains by location after the first global placement
#
# Chains 0 to 6 take the clk flops and chain 7 the reg_clk flops, so no chain crosses a clock. The flops
# of one synchronizer (registers stage1, stage2 and so on) stay together in stage order, so no chain ends
# on a first stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Scan flops, in units: one flop, or one synchronizer's flops in stage order
set units [dict create]
set domains [dict create]
set falling 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__se?df} $master] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { $source != "clk" && $source != "reg_clk" } {
    utl::error FLW 30 "scan flop [$inst getName] is clocked from $source"
  }
  if { [string match *dfrtn* $master] || [string match *dfbbn* $master] } {
    incr falling
  }
  set name [$inst getName]
  set stage 0
  set key $name
  if { [regexp {^(.*\mstage)(\d+)(.*)$} $name -> head stage tail] } {
    set key "$head#$tail"
  }
  dict lappend units $key [list $stage $inst]
  dict set domains $key $source
}
if { $falling > 0 } {
  utl::error FLW 31 "$falling falling-edge flops would need lockup latches"
}

proc unit_location { members } {
  set box [[lindex $members 0 1] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine through a set of units in bands 40 um tall, going up or down the core
proc serpentine { entries upward dbu } {
  set band [expr { 40 * $dbu }]
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr { int([lindex $entry 2] / $band) }] $entry
  }
  set order {}
  set row_numbers [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set row_numbers [lreverse $row_numbers]
  }
  set eastward 1
  foreach row $row_numbers {
    set in_row [lsort -real -index 1 [dict get $rows $row]]
    if { !$eastward } {
      set in_row [lreverse $in_row]
    }
    lappend order {*}$in_row
    set eastward [expr { !$eastward }]
  }
  return $order
}

# Chains of one domain: vertical strips of equal count, each going up its west half and down its east half,
# so that both ends of every chain lie near the south edge where the scan pins are.
proc domain_chains { entries count dbu } {
  set by_x [lsort -real -index 1 $entries]
  set total [llength $by_x]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set strip [lrange $by_x $first $last]
    set middle [expr { [llength $strip] / 2 }]
    set up [serpentine [lrange $strip 0 [expr { $middle - 1 }]] 1 $dbu]
    set down [serpentine [lrange $strip $middle end] 0 $dbu]
    lappend chains [concat $up $down]
  }
  return $chains
}

set clk_entries {}
set reg_entries {}
dict for {key members} $units {
  set members [lsort -integer -index 0 $members]
  lassign [unit_location $members] x y
  set entry [list [lmap member $members { lindex $member 1 }] $x $y]
  if { [dict get $domains $key] == "clk" } {
    lappend clk_entries $entry
  } else {
    lappend reg_entries $entry
  }
}
if { [llength $clk_entries] < 7 || [llength $reg_entries] < 1 } {
  utl::error FLW 32 "too few flops for eight chains: [llength $clk_entries] on clk, [llength $reg_entries] on reg_clk"
}
set chains [concat [domain_chains $clk_entries 7 $dbu] [domain_chains $reg_entries 1 $dbu]]

# Stitching
# The script runs after the first global placement and again after the timing-driven one, since the
# flops move far enough in between to leave links across macros. On the second pass the port buffers
# stand between the scan ports and the chains, so the chains join the buffers' far sides.
# Buffers, clock buffers and delay cells, any of which buffer_ports and the repairs may put on a port
proc is_buffer { inst } {
  return [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 33 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    if { [$load isInputSignal] && [is_buffer [$load getInst]] } {
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc output_net { block inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

# Driver of a scan_out port: its port buffer's input once buffered, else the port itself
proc join_scan_out { block name net } {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [is_buffer $driver] } {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }

    # scan_out is tied low in the RTL: the tie goes, and the port moves onto the last flop's output.
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { ![regexp {__conb_} [[$driver getMaster] getName]] } {
        continue
      }
      $iterm disconnect
      set used 0
      foreach term [$driver getITerms] {
        if { [$term getNet] != "NULL" && [$term isOutputSignal] } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $driver
      }
    }
    $bterm disconnect
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

set scan_enable [port_net $block scan_en]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  foreach entry [lindex $chains $chain] {
    foreach inst [lindex $entry 0] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set scan_select [$inst findITerm SCE]
      if { [$scan_select getNet] == "NULL" } {
        $scan_select connect $scan_enable
      }
      set previous [output_net $block $inst]
      incr length
    }
  }
  join_scan_out $block "scan_out\[$chain\]" $previous
  puts "scan: chain $chain, $length flops"
}

# Nets that only a former link used
set removed 0
foreach net [$block getNets] {
  if { [string match *__q [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: $removed unused flop outputs released"
