# Worst setup and hold paths into the registers that the D1 change feeds, at one corner, on one layout
set b0_corners [list $::env(CORNER)]
source flow/d0/setup.tcl
load_stage $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set channel [open $::env(REPORT) w]
puts $channel "d1_paths $::env(CORNER) $::env(DATABASE)"
foreach register {word_decision_ok$_DFFE_PP_ packet_open$_DFFE_PP_ cfg_discard$_DFF_P_} {
  set pin [get_pins "u_cfg_decoder.$register/D"]
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
    puts $channel "$check [format %.1f [get_property $path slack]] u_cfg_decoder.$register from\
      [get_full_name [get_property $path startpoint]]"
  }
}
puts $channel end
close $channel
