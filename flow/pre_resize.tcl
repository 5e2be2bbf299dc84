# Before the placement's repair: ECO sites, spare cells, and the chains again with the spare flops in them

uplevel #0 [list source $::env(FLOW_DIR)/eco_sites.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/spares.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/scan_stitch.tcl]
