# The flow's constraints: the functional mode's, with test_mode and scan_en free
#
# The functional SDC holds both test inputs low. The flow frees them so that its hold repair also covers the scan
# paths that shift mode times, and so that its design repair buffers the test_mode net, which held by case analysis
# reached the clock gates unbuffered with an 8 ns slew at ss. Its setup repair and its stage reports hold them low
# again (flow/repair_modes.tcl, flow/stage_report.tcl, flow/final_report.tcl).
source $::env(RAP_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
