# Outline, rows and tracks
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)

set outline [file join [file dirname [info script]] $level outline.tcl]
if {[file exists $outline]} { source $outline }
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks_to_rows
read_constraints

save_stage $::env(OUT)
