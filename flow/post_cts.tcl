# Timing repair after the tree, with port budgets that follow it

# SRAM clock pins onto the nearest leaf of the tree that their net now feeds
proc clock_leaves { net } {
  set leaves {}
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    set current [lindex $nets $i]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {__clk(buf|inv)} [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [regexp {__s?e?df} [[$inst getMaster] getName]] } {
        set is_leaf 1
      }
    }
    if { $is_leaf } {
      lappend leaves $current
    }
  }
  return $leaves
}
set block [ord::get_db_block]
foreach pin $::sram_clock_pins {
  lassign $pin iterm net_name
  set best "NULL"
  set best_distance 0
  lassign [$iterm getAvgXY] found x y
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach term [$leaf getITerms] {
      if { [$term isOutputSignal] } {
        set box [[$term getInst] getBBox]
        set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
        if { $best == "NULL" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if { $best == "NULL" } {
    set best [$block findNet $net_name]
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# The SDC reads clock_tree_built to give port delays against the built tree's mean arrival, so it is
# read again here before repair. SDC_FILE is unset by this stage, so the flow passes its own RAP_SDC.
set ::clock_tree_built 1
read_sdc $::env(RAP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
