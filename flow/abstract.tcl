# Abstract and slow-corner timing view of a placed partition, for the top
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
set ::mode views
read_constraints

estimate_parasitics -placement
# Named by the level, since the top reads every abstract into a library of its file's name
set views [file dirname $::env(OUT)]/$level
write_abstract_lef -bloat_occupied_layers $views.lef
write_timing_model -library_name ${level}_slow $views.lib
