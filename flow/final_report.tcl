# Before the flow's final report: the functional mode's test inputs held low again
#
# The flow times with test_mode and scan_en free (flow/rap_flow.sdc). Its final report times the functional mode,
# as sign-off does.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
