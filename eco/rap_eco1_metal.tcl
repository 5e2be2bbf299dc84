# ECO 1's change tried in metal alone on the base's spare cells, with the revision's own script
set ::env(ECO_METAL_ONLY) 1
source [file join [file dirname [info script]] rap_eco1.tcl]
