# Cells and views of a level's C0 stage. A partition reads what its B0 stage reads; the top times the slices by
# their B0 views and the vector partition by its C0 views, both from the C0 folders.
# A session of one corner sets b0_corners before this file.
if {![info exists b0_corners]} { set b0_corners {slow fast} }
set corners {}
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. .. tools eco_steps.tcl]
set corners $b0_corners
if {[llength $corners] > 1} { define_corners {*}$corners }

set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {LVT SLVT} { lappend libs {*}[glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*] }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_${process}_nldm_*.lib*]
  if {$level eq "bfw_top"} {
    foreach block {qr_slice vector_partition} { lappend libs build/$block/c0/$block.$corner.lib }
  } else {
    lappend libs {*}$macro_libs
  }
  foreach lib $libs {
    if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
  }
}
set clock_tree_built 1
