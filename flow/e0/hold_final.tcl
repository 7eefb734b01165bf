# Extraction, timing and the routed files of a level's E0 layout after its hold stage
source [file join [file dirname [info script]] views_hold.tcl]
source [file join [file dirname [info script]] .. eco final.tcl]
