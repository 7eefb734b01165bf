# Abstract, or one corner's timing view, of a routed level for the level above
# With several corners loaded, every view would get the slow clock-to-output, which hides hold above, so each
# corner has a session of its own.
set corners slow
regexp {\.(slow|typical|fast)$} $::env(OUT) -> corners
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)

if {[file extension $::env(OUT)] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
} else {
  # Written without the input driver, which would otherwise count into every arc
  set ::mode views
  read_constraints
  read_spef [file rootname $::env(IN)].spef
  write_timing_model -library_name ${level}_$corners $::env(OUT).lib
}
