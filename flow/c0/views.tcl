# One corner's timing view of the top's C0 layout, timed on the partitions' C0 views, in a session of its own
set b0_corners slow
regexp {\.(slow|typical|fast)$} $::env(OUT) -> b0_corners
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)

# Written without the input driver, which would otherwise count into every arc
set ::mode views
read_constraints
read_spef [file rootname $::env(IN)].spef
write_timing_model -library_name ${level}_$b0_corners $::env(OUT).lib
