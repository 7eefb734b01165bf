# Cells, views and steps of a level's D0 stage: B0's, with the partitions' D0 views
source [file join [file dirname [info script]] views_d0.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]
