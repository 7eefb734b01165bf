# Layout picture from a stage's DEF, for the open viewer
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef [split $::env(MACRO_LEFS)] { if {$lef ne ""} { read_lef $lef } }
read_def $::env(DEF)





save_image -resolution [expr {[lindex [split $::env(RESOLUTION)] 0]}] $::env(PNG)
