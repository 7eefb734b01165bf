# gatesyn script for one level: gatesyn tools/synth.tcl TOP FILELIST SDC OUTDIR [MACRO_LIBS] [BLACKBOXES]
lassign $argv top file_list sdc out_dir macro_libs black_boxes
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Cells at SS: LVT first, so that its units (ps, fF) hold, then SLVT
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]
}

# RVT only for the port driver that the constraints name and for cells that the RTL instantiates
read_liberty -dont_use {*_ASAP7_75t_R} [glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_*.lib*]

# SRAMs and hardened partitions last
foreach lib $macro_libs { read_liberty $lib }

# Cell choice
# DFFHQx4 has no scan twin and the scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written, for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $channel
set read_options [list -top $top]
foreach box $black_boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources

# Synchronizers stay modules of their own, so that the layout can keep their flops out of the scan chains.
set_keep_hierarchy sync_cell*

# Hand-instantiated clock gates stay, also where the enable is constant.
link_design $top
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} { set_dont_touch $gates }

# Instance paths of the synchronizers, for the scan swap
set channel [open $out_dir/non_scan.txt w]
foreach cell [get_cells -hierarchical -filter {ref_name =~ sync_cell*} *] {
  puts $channel [get_full_name $cell]
}
close $channel

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
