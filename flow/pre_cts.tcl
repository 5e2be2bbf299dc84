# Clock trunk, taps and root gates, ahead of the stock tree builder

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# SRAM clock pins leave their nets for the tree build
# The tree builder would put them on macro trees of its own, balanced by chains of delay buffers that it
# places over the macros. post_cts.tcl gives each pin its own leaf.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [regexp {^clk[01]$} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held out of the tree build"

# Fences: every legalization first puts the cells added since (tree buffers, repair buffers) into the
# fence nearest them, since the legalizer keeps a fenced region for its group's cells.
if { [llength [$block getRegions]] > 0 && [info commands ::dpl_detailed_placement] == "" } {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement { args } {
    source $::env(FLOW_DIR)/regroup.tcl
    return [uplevel 1 [list ::dpl_detailed_placement {*}$args]]
  }
}

# Taps
# One tap for each lane, and in the hub one for each unit with a root gate, with the free-running link
# port and allocator sharing a fourth. Each root gate is placed at its own unit's tap. Units that spread
# wide get more taps below.
proc tap_of { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^(g_lane\[|spare_lane)(\d)} $name -> head lane] } {
    return lane$lane
  }
  foreach {pattern tap} {u_switch_gate* switch u_bank_switch* switch bank_write* switch u_drain_gate* drain
    u_drainer* drain u_packer* drain u_regs* regs spare_switch* switch spare_drainer* drain spare_packer* drain
    spare_regs* regs} {
    if { [string match $pattern $name] } {
      return $tap
    }
  }
  return link
}

set clock_net [[$block findBTerm clk] getNet]
set tap_loads [dict create]
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    dict lappend tap_loads [tap_of [[$iterm getInst] getName]] $iterm
  }
}

# Clusters
# A gate whose registers spread over more than cluster_span, or number more than cluster_size, is cloned
# once for each further cluster of them, and each clone gets a tap of its own at its cluster. The stock
# builder then needs two or three levels below each gate, where it needed five below the drainer's. Clones
# share the gate's enable and test enable. The free-running registers of a unit are split the same way,
# each cluster on a branch of its own. ::clock_groups maps each clone and branch to the gate or unit that
# it stands for.
set cluster_span [to_dbu 600]
set cluster_size 700
set ::clock_groups [dict create]
set tap_unit [dict create]
foreach tap [dict keys $tap_loads] {
  dict set tap_unit $tap $tap
  set index 0
  set free {}
  foreach load [dict get $tap_loads $tap] {
    set gate [$load getInst]
    if { ![string match *lclkp* [[$gate getMaster] getName]] } {
      lappend free $load
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    dict set ::clock_groups [$gate getName] [$gate getName]
    set sinks {}
    foreach sink [$gated_net getITerms] {
      if { [$sink isInputSignal] } {
        lappend sinks $sink
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    set parts [split_pins $sinks $cluster_size $cluster_span]
    for { set part 1 } { $part < [llength $parts] } { incr part } {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$part"]
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$part"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink [lindex $parts $part] {
        $sink disconnect
        $sink connect $clone_net
      }
      dict set ::clock_groups [$clone getName] [$gate getName]
      dict set tap_loads ${tap}_[incr index] [list [$clone findITerm CLK]]
      dict set tap_unit ${tap}_$index $tap
      puts [format "clock: %s cloned for %d of its %d registers" [$gate getName] [llength [lindex $parts $part]] \
        [llength $sinks]]
    }
  }
  if { [llength $free] == 0 } {
    continue
  }
  set parts [split_pins $free $cluster_size $cluster_span]
  for { set part 1 } { $part < [llength $parts] } { incr part } {
    dict set tap_loads ${tap}_[incr index] [lindex $parts $part]
    dict set tap_unit ${tap}_$index $tap
    puts [format "clock: %d of the %d free-running registers of %s on a branch of their own" \
      [llength [lindex $parts $part]] [llength $free] $tap]
  }
  set kept [lindex $parts 0]
  foreach load [dict get $tap_loads $tap] {
    if { [string match *lclkp* [[[$load getInst] getMaster] getName]] } {
      lappend kept $load
    }
  }
  dict set tap_loads $tap $kept
}

# Registers below each tap
set tap_sinks [dict create]
foreach tap [dict keys $tap_loads] {
  set sinks {}
  foreach load [dict get $tap_loads $tap] {
    set inst [$load getInst]
    if { [string match *lclkp* [[$inst getMaster] getName]] } {
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if { [$sink isInputSignal] } {
          lappend sinks $sink
        }
      }
    } else {
      lappend sinks $load
    }
  }
  dict set tap_sinks $tap $sinks
}

# Each tap sits at the centre of the registers below it, 10 um off the macros and inside its unit's
# fence where there is one.
set taps [dict create]
dict for {tap loads} $tap_loads {
  set box $core_box
  set unit [dict get $tap_unit $tap]
  set region [$block findRegion [expr { [string match lane* $unit] ? $unit : "hub" }]]
  if { $region != "NULL" } {
    set boundary [lindex [$region getBoundaries] 0]
    set box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
  lassign [centroid [dict get $tap_sinks $tap]] x y
  dict set taps $tap [free_point $x $y $box [to_dbu 10]]
  puts [format "clock: tap %-6s at %7.1f %7.1f, %d loads, %d registers below" $tap [to_um [lindex [dict get $taps $tap] 0]] \
    [to_um [lindex [dict get $taps $tap] 1]] [llength $loads] [llength [dict get $tap_sinks $tap]]]
}

# Trunk route
# The trunk runs along the widest band that no macro covers across the whole core (the spine and the
# lane band), and reaches it from the pin through the nearest channel between the macros below.
set macros [macro_boxes $block]
set y_covers {}
foreach macro $macros {
  lappend y_covers [list [lindex $macro 1] [lindex $macro 3]]
}
set widest {}
foreach span [free_spans [$core yMin] [$core yMax] $y_covers] {
  if { $widest == {} || [lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0] } {
    set widest $span
  }
}
set spine_y [expr { ([lindex $widest 0] + [lindex $widest 1]) / 2 }]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
if { [$pin_box yMax] > [$core yMin] } {
  utl::error FLW 41 "the clock pin is not on the south edge"
}
set x_covers {}
foreach macro $macros {
  if { [lindex $macro 1] < $spine_y } {
    lappend x_covers [list [lindex $macro 0] [lindex $macro 2]]
  }
}
set channel_x {}
foreach span [free_spans [$core xMin] [$core xMax] $x_covers] {
  set middle [expr { ([lindex $span 0] + [lindex $span 1]) / 2 }]
  if { $channel_x == {} || abs($middle - $pin_x) < abs($channel_x - $pin_x) } {
    set channel_x $middle
  }
}
puts [format "clock: pin at x %.1f, channel at x %.1f, trunk along y %.1f" [to_um $pin_x] [to_um $channel_x] [to_um $spine_y]]

# Trunk buffers
# A buffer at the pin drives the channel up to the spine. There each arm, west and east, is driven by one
# clkbuf_16 for each run of up to arm_taps taps in order of distance, and each driver has a wire of its own out to
# its taps. Every tap is then two stages from the pin, where a buffer every so far along one arm would cost a
# stage at each, and no driver carries the whole arm's taps. A tap's buffer sits on the spine above or below
# the tap and drives the drop to its gates, so the arms carry no drops.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
# Three taps a driver: with five, on rel15g the east arm's second driver took taps from 60 to 883 um and 0.268 pF,
# gave 0.418 ns of slew and 0.56 ns at ss, and the switch's registers behind its tap reached 3.500 ns of insertion
# delay at ss against the limit of 3.5.
set arm_taps 3
# A run also ends before a tap that lies over arm_reach from the channel, so that a driver's far taps do not share
# one long wire. On the 27% outline the east arm's second driver carried taps at 517, 924 and 1,241 um, 1,806 um of
# route and 0.42 pF, and the farthest tap's input read 0.822 ns of slew at ss in signoff against 0.75.
set arm_reach [to_dbu 1000]
set pin_buffer [clock_cell clock_pin $trunk_cell $pin_x [$core yMin] $clock_net {}]

set tap_feeds [dict create]
foreach side {west east} {
  set sign [expr { $side == "west" ? -1 : 1 }]
  set side_taps {}
  dict for {tap location} $taps {
    set offset [expr { $sign * ([lindex $location 0] - $channel_x) }]
    if { $offset > 0 || ($offset == 0 && $side == "east") } {
      lappend side_taps [list $tap $offset]
    }
  }
  set side_taps [lsort -integer -index 1 $side_taps]
  set runs {}
  set run {}
  foreach entry $side_taps {
    if { [llength $run] == $arm_taps || ([llength $run] > 0 && [lindex $entry 1] > $arm_reach) } {
      lappend runs $run
      set run {}
    }
    lappend run $entry
  }
  if { [llength $run] > 0 } {
    lappend runs $run
  }
  set index 0
  foreach run $runs {
    set driver [clock_cell clock_${side}_$index $trunk_cell $channel_x $spine_y [output_net $pin_buffer] {}]
    foreach entry $run {
      dict set tap_feeds [lindex $entry 0] [output_net $driver]
    }
    puts [format "clock: %s driver %d takes %d taps, the farthest %.1f um from the channel" $side $index \
      [llength $run] [to_um [lindex $run end 1]]]
    incr index
  }
}

# Tap buffers, gates and free-running branches
# Each root gate moves to its tap. Registers that no gate stops hang on a branch buffer beside the gates,
# which stands in for a gate's delay.
set ::clock_tap_nets {}
set local_nets {}
dict for {tap loads} $tap_loads {
  lassign [dict get $taps $tap] x y
  lassign [free_point $x $spine_y $core_box [to_dbu 10]] arm_x arm_y
  set tap_buffer [clock_cell clock_tap_$tap $trunk_cell $arm_x $arm_y [dict get $tap_feeds $tap] {}]
  set free {}
  foreach load $loads {
    set inst [$load getInst]
    if { [string match *lclkp* [[$inst getMaster] getName]] } {
      $load disconnect
      $load connect [output_net $tap_buffer]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
    } else {
      lappend free $load
    }
  }
  if { [llength $free] > 0 } {
    set branch [clock_cell clock_free_$tap sky130_fd_sc_hd__clkbuf_4 $x $y [output_net $tap_buffer] $free]
    dict set ::clock_groups [$branch getName] clock_free_[dict get $tap_unit $tap]
    lappend local_nets [[output_net $branch] getName]
  }
  lappend ::clock_tap_nets [list $tap $tap_buffer]
}

# Tap arrivals
# The taps are not balanced here. The trees below them are balanced once they are built, and delay ahead of
# an early tap would only add to a late tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $::clock_tap_nets {
  lassign $entry tap tap_buffer
  set pins {}
  foreach iterm [[output_net $tap_buffer] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  puts [format "clock: tap %-8s %.3f ns" $tap [lindex [arrival_range $pins] 1]]
}

# Local trees by the stock builder
# With -clk_nets it builds only the nets listed, so the trunk stays as it is. Every net behind a gate is
# listed, since an unlisted one would get no tree.
lappend local_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) "-clk_nets {[join $local_nets { }]} -sink_clustering_enable -repair_clock_nets"
puts "clock: local trees on [llength $local_nets] nets"
