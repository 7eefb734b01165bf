# Macro placement of the level, then rows cut round the macros with taps
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

source [file join [file dirname [info script]] $level macros.tcl]

# Row pieces under 14 um would get no taps, so they are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
save_stage $::env(OUT)
