# Timing repair by mode
# With test_mode and scan_en free, the functional bound from rst_n runs through the reset synchronizers' test-mode
# bypass into the whole reset tree, and its antenna diodes become endpoints. No mode has those paths (the final
# stage of release 1.4 read -0.258 ns on them, where signoff read +0.203 ns), and the setup repair spent its effort on
# them. Setup is therefore repaired with both test inputs held low, as in the functional mode, and hold with them
# free, so that shift paths keep their repair. Shift mode has over 4 ns of setup at ss, so it needs no pass of its own.
if { [info commands ::orfs_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper { args } {
    if { [llength $args] > 0 } {
      return [::orfs_repair_timing_helper {*}$args]
    }
    set test_inputs [get_ports {test_mode scan_en}]
    set_case_analysis 0 $test_inputs
    ::orfs_repair_timing_helper -setup
    unset_case_analysis $test_inputs
    ::orfs_repair_timing_helper -hold
  }
}
