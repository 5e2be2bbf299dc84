# One line of figures for a stage: slow-corner setup (functional mode), fast-corner hold, utilization, cell area, overflow
# Filler cells are not counted, and the final stage is timed with its extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set step [string index $stage 0]
if { $step >= 4 } {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { $step >= 5 && [grt::have_routes] } {
  estimate_parasitics -global_routing
} elseif { $step >= 3 } {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match *__fill_* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set free_utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]

# Setup in the functional mode, hold with the test inputs free, as the repairs see them
set_case_analysis 0 [get_ports {test_mode scan_en}]
set wns [expr { 1e9 * [sta::worst_slack_scene slow max] }]
set tns [expr { 1e9 * [sta::total_negative_slack_scene_cmd slow max] }]
unset_case_analysis [get_ports {test_mode scan_en}]
set hold [expr { 1e9 * [sta::worst_slack_scene fast min] }]

# Overflow as the global router logged it
set overflow n/a
set log $::env(LOG_DIR)/5_1_grt.log
if { $step >= 5 && [file exists $log] } {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> first second total] } {
      set overflow $total
    }
  }
  close $handle
}

puts [format "stage %-10s setup WNS %7.3f ns TNS %9.2f ns (slow), hold %7.3f ns (fast), utilization %.1f%% (%.1f%% of the free core), cells %d, cell area %.0f um2, overflow %s" \
  $stage $wns $tns $hold $utilization $free_utilization $cells $cell_area $overflow]
