# One corner's timing view of a level's E0 layout, in a session of its own
source [file join [file dirname [info script]] views_hold.tcl]
source [file join [file dirname [info script]] .. eco views.tcl]
