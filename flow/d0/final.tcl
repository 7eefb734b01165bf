# Extraction, timing and the routed files of a level's D0 layout
source [file join [file dirname [info script]] views_d0.tcl]
source [file join [file dirname [info script]] .. eco final.tcl]
