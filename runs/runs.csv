run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,record,note
qr_slice_first_placement,qr_slice,global_place,a41ab3a,0.007,0.000,0.028,,,73950,10047,runs/qr_slice_first_placement.rst,"flow report, ideal clocks, RTL of about 22:55 UTC"
qr_slice_first_placement,qr_slice,detail_place,a41ab3a,0.054,0.000,0.034,0,,72899,10033,runs/qr_slice_first_placement.rst,"flow report, ideal clocks, six chains over 1,600 flops"
sizing,qr_slice,synth,,,,,,,42425,,runs/sizing.rst,"synthesis of the RTL of about 00:20 UTC, 10,046 flops, estimate 26,000 cells"
sizing,vector_partition,synth,,,,,,,34200,,runs/sizing.rst,"synthesis of the RTL of about 00:00 UTC, 9,353 flops, estimate 19,000 cells"
sizing,qr_slice,synth_lane,289531a,,,,,,5995,,runs/sizing.rst,"one qr_lane alone, so a three-lane slice takes at least 48,420 cells"
strip_outline_and_placement,qr_slice,detail_place,48054f2,0.0615,0.000,0.0102,0,,49519,7847,runs/strip_outline_and_placement.rst,"flow report, ideal clocks, clean rebuild"
strip_outline_and_placement,vector_partition,global_place,48054f2,0.0599,0.000,-0.0016,,,41080,6774,runs/strip_outline_and_placement.rst,"flow report, ideal clocks, clean rebuild"
strip_outline_and_placement,vector_partition,detail_place,48054f2,0.0517,0.000,-0.0017,0,,41098,6775,runs/strip_outline_and_placement.rst,"flow report, ideal clocks, hold left to the clock tree"
strip_outline_and_placement,bfw_top,global_place,00d494f,0.1012,0.000,0.0075,,,11499,2082,runs/strip_outline_and_placement.rst,"flow report, ideal clocks, clean rebuild"
strip_outline_and_placement,bfw_top,detail_place,00d494f,0.1001,0.000,0.0083,0,,11330,2076,runs/strip_outline_and_placement.rst,"flow report, ideal clocks, clean rebuild"
scan_shift,qr_slice,detail_place,,,,,,,,,runs/scan_shift.rst,"scan shift pass, 8 chains with 9,371 flops"
scan_shift,vector_partition,detail_place,,,,,,,,,runs/scan_shift.rst,"scan shift pass, 8 chains with 9,437 flops"
scan_shift,bfw_top,global_place,,,,,,,,,runs/scan_shift.rst,"scan shift pass, 44 chains with 50,167 flops through the partitions"
reset_x,bfw_top,rtl,,,,,,,,,runs/reset_x.rst,"first run, RESET X FAIL with 625 gated registers unknown, 21 control outputs known"
reset_x,bfw_top,synth,,,,,,,,,runs/reset_x.rst,"first run on the synthesized netlists, 4,616 of 10,547 gated flops known"
reset_x,bfw_top,rtl_second,,,,,,,,,runs/reset_x.rst,"second run, RESET X PASS, 21 control outputs known and 680 clock gates enabled in reset"
routed_levels,qr_slice,global_route,2fb268f,0.0417,0.000,0.0051,0,,50443,7946,runs/routed_levels.rst,flow report
routed_levels,qr_slice,final,2fb268f,0.0369,0.000,0.0051,0,0,50474,7948,runs/routed_levels.rst,"flow report, sign-off slack and electrical pass"
routed_levels,vector_partition,global_route,2fb268f,0.0452,0.000,0.0051,0,,45073,7159,runs/routed_levels.rst,flow report
routed_levels,vector_partition,final,2fb268f,0.0446,0.000,0.0051,0,0,45144,7164,runs/routed_levels.rst,"flow report, sign-off slack and electrical pass"
routed_levels,bfw_top,global_route,2fb268f,0.0205,0.000,0.0051,0,,13588,2250,runs/routed_levels.rst,flow report
routed_levels,bfw_top,final,2fb268f,0.0295,0.000,0.0051,0,0,13633,2253,runs/routed_levels.rst,"flow report, sign-off hold fails at FF by 3.1 ps"
first_signoff,qr_slice,final,2fb268f,0.0502,0.000,0.0032,,,,7948,runs/first_signoff.rst,"sign-off, 25 passed, ir failed (0.513%)"
first_signoff,vector_partition,final,2fb268f,0.0558,0.000,0.0030,,,,7164,runs/first_signoff.rst,"sign-off, 22 passed, mutants, equiv, rtl and structure failed"
first_signoff,bfw_top,final,2fb268f,0.0604,0.000,-0.0031,,,,2253,runs/first_signoff.rst,"sign-off, 18 passed and 10 failed"
own_checks,bfw_top,own_checks,ff84a4f,0.0136,0.000,-0.0156,,,,,runs/own_checks.rst,"own checks, flat timing of the top at SS, flat hold, clock slew, utilization and IR split fail"
top_closure,qr_slice,global_route,bef4f45,0.0417,0.000,0.0051,0,,50443,7946,runs/top_closure.rst,"flow report, slice unchanged"
top_closure,qr_slice,final,bef4f45,0.0369,0.000,0.0051,0,0,50474,7948,runs/top_closure.rst,"flow report, slice unchanged"
top_closure,vector_partition,global_route,bef4f45,0.0423,0.000,0.0051,0,,44742,7089,runs/top_closure.rst,flow report
top_closure,vector_partition,final,bef4f45,0.0410,0.000,0.0050,0,0,44816,7094,runs/top_closure.rst,"flow report, sign-off slack and electrical pass"
top_closure,bfw_top,global_route,bef4f45,0.0108,0.000,0.0051,0,,13992,2249,runs/top_closure.rst,flow report
top_closure,bfw_top,final,bef4f45,0.0206,0.000,0.0051,0,0,14059,2254,runs/top_closure.rst,"flow report, sign-off hold passes at +4.2 ps, flat setup misses by 12.5 ps"
power_grid,qr_slice,final,402199e,0.0460,0.000,0.0051,,0,50765,7984,runs/power_grid.rst,"flow report, sign-off slack and routing pass"
power_grid,bfw_top,final,295dcb7,0.0303,0.000,0.0051,,0,13602,2222,runs/power_grid.rst,"flow report, sign-off hold fails at FF by 17.4 ps"
power_grid_g_qr_slice_ir0,qr_slice,final,,,,,,,,,runs/power_grid.rst,"ir check alone before the change, VDD 0.513% and VSS 0.516%, fail"
power_grid_g_qr_slice_ir,qr_slice,final,,,,,,,,,runs/power_grid.rst,"ir check alone after the change, VDD 0.322% and VSS 0.299%, pass"
power_grid_g_vector_partition_ir0,vector_partition,final,,,,,,,,,runs/power_grid.rst,"ir check alone, 0.42%, partition power 67.6 mW"
power_grid_g_bfw_top_ir_strap0,bfw_top,final,,,,,,,,,runs/power_grid.rst,"ir check alone fed over M9 before the change, VDD 4.07% and VSS 3.28%, fail"
power_grid_g_bfw_top_ir_strap1,bfw_top,final,,,,,,,,,runs/power_grid.rst,"ir check alone fed over M9 after the change, VDD 1.07% and VSS 1.18%, pass"
power_grid_g_bfw_top_ir_points0,bfw_top,final,,,,,,,,,runs/power_grid.rst,"ir check alone at points 50 um apart before the change, VDD 6.52% and VSS 6.10%, fail"
power_grid_g_bfw_top_ir_points1,bfw_top,final,,,,,,,,,runs/power_grid.rst,"ir check alone at points 50 um apart after the change, VDD 3.29% and VSS 3.44%, fail"
power_grid_g_top_lvs0,bfw_top,final,,,,,,,,,runs/power_grid.rst,"lvs check alone before the merge fix, fail (gds/cells)"
power_grid_g_top_lvs,bfw_top,final,,,,,,,,,runs/power_grid.rst,"lvs check alone after the merge fix, pass (7 of 7)"
final_signoff,qr_slice,final,d907cdb,0.0592,0.000,0.0035,,,50765,7984,runs/final_signoff.rst,"sign-off, SIGNOFF PASS with 27 checks"
final_signoff,vector_partition,final,d907cdb,0.0541,0.000,0.0030,,,44816,7094,runs/final_signoff.rst,"sign-off, SIGNOFF PASS with 27 checks"
final_signoff,bfw_top,final,d907cdb,0.0431,0.000,0.0042,,,13890,2245,runs/final_signoff.rst,"sign-off, SIGNOFF FAIL with 26 passed, drc (498 M7.W.2) and electrical failed, mutants open (23 of 30)"
top_signoff_closure,qr_slice,global_route,184c1e6,0.045,0.000,0.005,0,,51398,8004,runs/top_signoff_closure.rst,flow report
top_signoff_closure,qr_slice,final,184c1e6,0.050,0.000,0.005,0,0,51449,8008,runs/top_signoff_closure.rst,"flow report, SIGNOFF PASS with 27 checks"
top_signoff_closure,vector_partition,global_route,184c1e6,0.033,0.000,0.005,0,,46315,7238,runs/top_signoff_closure.rst,flow report
top_signoff_closure,vector_partition,final,184c1e6,0.040,0.000,0.005,0,0,46390,7244,runs/top_signoff_closure.rst,"flow report, SIGNOFF PASS with 27 checks"
top_signoff_closure,bfw_top,global_route,184c1e6,0.044,0.000,0.005,0,,15035,2366,runs/top_signoff_closure.rst,flow report
top_signoff_closure,bfw_top,final,184c1e6,0.101,0.000,0.005,0,0,15063,2368,runs/top_signoff_closure.rst,"flow report, SIGNOFF OPEN on mutants (24 of 30) with 28 checks passed"
routed_clock_balance,bfw_top,final,e5488c9,0.091,0.000,0.005,0,,15046,2370,runs/top_clock_balance.rst,"flow report, sign-off timing group passes, own clock balance 22.1 / 24.9 ps"
top_mutants_patience,bfw_top,mutants,d9cfb36,,,,,,,,runs/top_mutants_patience.rst,"mutants check alone at patience 30, 24 of 30 caught as at patience 4"
b0_eco,qr_slice,b0_final,4e0ba8a,0.050,0.000,0.003,,0,52164,8050,runs/b0_eco.rst,"flow report, 715 cells added (1.39%), sign-off timing, electrical and frozen pass"
b0_eco,vector_partition,b0_final,4e0ba8a,0.040,0.000,0.004,,0,47840,7329,runs/b0_eco.rst,"flow report, 1,450 cells added (3.13%), sign-off timing, electrical and frozen pass"
b0_eco,bfw_top,b0_final,4e0ba8a,0.090,0.000,0.003,,0,15611,2403,runs/b0_eco.rst,"flow report, 565 cells added (3.76%), sign-off timing, electrical and frozen pass"
top_supply_feed_h-supply-ir0,bfw_top,final,d9cfb36,,,,,,,,runs/top_supply_feed.rst,"ir check alone, points 50 um apart on the old grid, VDD 3.48% and VSS 3.77%, fail"
top_supply_feed_h-supply-ir0-pads,bfw_top,final,d9cfb36,,,,,,,,runs/top_supply_feed.rst,"ir check alone, stated pads on the old grid, VDD 9.27% and VSS 9.16%, fail"
top_supply_feed_first,bfw_top,global_route,fbf89c3,0.1087,0.000,0.0050,0,,14540,2325,runs/top_supply_feed.rst,"flow report, first build on the new grid (2 um M8 straps)"
top_supply_feed_first,bfw_top,final,fbf89c3,0.1120,0.000,0.0051,0,0,14581,2329,runs/top_supply_feed.rst,"flow report, first build on the new grid (2 um M8 straps)"
top_supply_feed_h-supply-ir1,bfw_top,final,fbf89c3,,,,,,,,runs/top_supply_feed.rst,"ir check alone on the first build, VDD 2.35% and VSS 2.27%, pass"
top_supply_feed_h-supply-ir2,bfw_top,final,fbf89c3,,,,,,,,runs/top_supply_feed.rst,"ir check alone, pads moved 12.5 um in x, VDD 1.72% and VSS 3.01%, fail"
top_supply_feed_h-supply-timing,bfw_top,final,fbf89c3,0.1210,0.000,0.0046,,,,,runs/top_supply_feed.rst,sign-off timing alone on the first build
top_supply_feed_second,bfw_top,global_route,f950bdc,0.0691,0.000,0.0052,0,,15376,2405,runs/top_supply_feed.rst,"flow report, second build (1.6 um M8 straps)"
top_supply_feed_second,bfw_top,final,f950bdc,0.1008,0.000,0.0051,0,0,15388,2406,runs/top_supply_feed.rst,"flow report, second build (1.6 um M8 straps)"
top_supply_feed_h-supply-ir3,bfw_top,final,f950bdc,,,,,,,,runs/top_supply_feed.rst,"ir check alone on the second build, VDD 2.46% and VSS 2.39%, pass"
top_supply_feed_h-supply-timing2,bfw_top,final,f950bdc,0.1103,0.000,0.0045,,,,,runs/top_supply_feed.rst,sign-off timing alone on the second build
top_supply_feed_h-supply-irA,bfw_top,final,,,,,,,,,runs/top_supply_feed.rst,"ir check alone, 16 um pads with a VDD column on the vector partition's middle, VDD 2.68% and VSS 9.90%, fail"
top_supply_feed_h-supply-irB,bfw_top,final,,,,,,,,,runs/top_supply_feed.rst,"ir check alone, the opposite phase of h-supply-irA, VDD 7.89%, fail"
top_supply_feed_h-supply-x1,bfw_top,final,,,,,,,,,runs/top_supply_feed.rst,"ir check alone on an edited layout, column pairs 20.41 um apart, VDD 1.88% and VSS 1.97%"
top_supply_feed_h-supply-x2,bfw_top,final,,,,,,,,,runs/top_supply_feed.rst,"ir check alone on an edited layout, staggered with middles between columns and rows 20, VDD 2.24% and VSS 2.42%"
top_supply_feed_h-supply-x3,bfw_top,final,,,,,,,,,runs/top_supply_feed.rst,"ir check alone on an edited layout, staggered with a VDD column on each middle, VDD 1.61% and VSS 3.18%"
top_supply_feed_h-supply-x4,bfw_top,final,,,,,,,,,runs/top_supply_feed.rst,"ir check alone on an edited layout, staggered with middles between columns and rows 12, VDD 2.27% and VSS 2.34%"
top_supply_feed_h-supply-drc,bfw_top,final,fbf89c3,,,,,,,,runs/top_supply_feed.rst,"sign-off DRC alone on the first build, pass with 6 unjudged M8.S.8 markers"
top_supply_feed_h-supply-drc2,bfw_top,final,f950bdc,,,,,,,,runs/top_supply_feed.rst,"sign-off DRC alone on the second build, pass with no M8.S.8 marker"
mutant_proofs,bfw_top,rtl,c0262f8,,,,,,,,runs/mutant_proofs.rst,"own mutant proofs, 2 of 2 proved (mutants 6 and 12), 10.5 min"
a0_b0_signoff,qr_slice,final,3a3d35e,0.063,0.000,0.004,0,0,51449,8008,runs/a0_b0_signoff.rst,"sign-off, A0 SIGNOFF PASS with 28 checks"
a0_b0_signoff,vector_partition,final,3a3d35e,0.049,0.000,0.003,0,0,46390,7244,runs/a0_b0_signoff.rst,"sign-off, A0 SIGNOFF PASS with 28 checks"
a0_b0_signoff,bfw_top,final,3a3d35e,0.109,0.000,0.004,0,0,15260,2387,runs/a0_b0_signoff.rst,"sign-off, A0 SIGNOFF OPEN on mutants with 28 checks passed, own clock slew fails (85.5 ps)"
a0_b0_signoff,qr_slice,b0,3a3d35e,0.063,0.000,0.001,0,0,52164,8050,runs/a0_b0_signoff.rst,"sign-off, B0 SIGNOFF PASS with 29 checks"
a0_b0_signoff,vector_partition,b0,3a3d35e,0.049,0.000,0.002,0,0,47840,7329,runs/a0_b0_signoff.rst,"sign-off, B0 SIGNOFF PASS with 29 checks"
a0_b0_signoff,bfw_top,b0,3a3d35e,0.109,0.000,0.002,0,0,15578,2406,runs/a0_b0_signoff.rst,"sign-off, B0 SIGNOFF OPEN on mutants with 29 checks passed, own clock slew fails (85.5 ps)"
top_clock_slew_fix,bfw_top,final,c1820c3,,,,0,,,,runs/a0_b0_signoff.rst,"top rebuilt from global route, own clock slew 69.0 ps, sign-off stopped before DRC and mutants"
release_1.0,qr_slice,release,3a3d35e,,,,,,,,runs/release_1.0.rst,"release bars on A0 in the build of a0_b0_signoff, SIGNOFF PASS with 29 checks, replaced by release_bars"
release_1.0,vector_partition,release,3a3d35e,,,,,,,,runs/release_1.0.rst,"release bars on A0 in the build of a0_b0_signoff, SIGNOFF PASS with 29 checks, replaced by release_bars"
a0_b0_final,qr_slice,final,ba82e3f,0.063,0.000,0.004,0,0,51449,8008,runs/a0_b0_final.rst,"sign-off, A0 SIGNOFF PASS with 28 checks"
a0_b0_final,vector_partition,final,ba82e3f,0.049,0.000,0.003,0,0,46390,7244,runs/a0_b0_final.rst,"sign-off, A0 SIGNOFF PASS with 28 checks"
a0_b0_final,bfw_top,final,ba82e3f,0.105,0.000,0.004,0,0,15270,2388,runs/a0_b0_final.rst,"sign-off, A0 SIGNOFF OPEN on mutants (25 of 30) with 28 checks passed, own checks 28 passed"
a0_b0_final,qr_slice,b0,ba82e3f,0.063,0.000,0.001,0,0,52164,8050,runs/a0_b0_final.rst,"sign-off, B0 SIGNOFF PASS with 29 checks"
a0_b0_final,vector_partition,b0,ba82e3f,0.049,0.000,0.002,0,0,47840,7329,runs/a0_b0_final.rst,"sign-off, B0 SIGNOFF PASS with 29 checks"
a0_b0_final,bfw_top,b0,ba82e3f,0.105,0.000,0.002,0,0,15584,2406,runs/a0_b0_final.rst,"sign-off, B0 SIGNOFF OPEN on mutants (25 of 30) with 29 checks passed, own checks 31 passed"
release_bars,qr_slice,release,ba82e3f,,,,,,,,runs/release_1.0.rst,"release bars on A0, SIGNOFF PASS with 29 checks"
release_bars,vector_partition,release,ba82e3f,,,,,,,,runs/release_1.0.rst,"release bars on A0, SIGNOFF PASS with 29 checks"
release_bars,qr_slice,release_b0,ba82e3f,,,,,,,,runs/release_1.0.rst,"release bars on B0, SIGNOFF PASS with 30 checks, 15 min 5"
release_bars,vector_partition,release_b0,ba82e3f,,,,,,,,runs/release_1.0.rst,"release bars on B0, SIGNOFF PASS with 30 checks, 15 min 5"
mutant_proofs_final,bfw_top,mutant_proofs,ba82e3f,,,,,,,,runs/mutant_proofs.rst,"own mutant proofs, 2 of 2 proved, 9.7 min"
top_mutants_r1,bfw_top,mutants,89eea65,,,,,,,,runs/release_1.0_errata.rst,"mutants check alone, 25 of 30 caught, mutant 20 set aside, 705 s"
top_mutants_r2,bfw_top,mutants,89eea65,,,,,,,,runs/release_1.0_errata.rst,"mutants check alone, 25 of 30 caught, mutant 20 set aside, 679 s"
bench_times_r1,bfw_top,bench,89eea65,,,,,,,,runs/release_1.0_errata.rst,"bench check alone on the six A0 and B0 configurations, 37.3 to 43.5 s against 40 s"
mutant_proofs_errata,bfw_top,mutant_proofs,01ef476,,,,,,,,runs/mutant_proofs.rst,"own mutant proofs, 3 of 3 proved (mutants 6, 12 and 20), 10.7 min"
top_mutants_p30,bfw_top,mutants,89eea65,,,,,,,,runs/release_1.0_errata.rst,"mutants check alone at patience 30, 25 of 30 caught, mutant 20 set aside, 683 s"
c0_eco,vector_partition,c0_final,5308bc7,0.040,0.000,0.004,,0,48219,7367,runs/c0_eco.rst,"flow report, 379 cells added and 1 moved, own equivalence proof undecided"
c0_first_signoff,qr_slice,signoff_c0,de7d497,0.0626,0.000,0.0012,,0,52164,8050,runs/c0_signoff.rst,"sign-off, 27 passed, frozen, goals and record failed"
c0_first_signoff,vector_partition,signoff_c0,9ac6313,0.0489,0.000,0.0016,,0,48219,7367,runs/c0_signoff.rst,"sign-off, 27 passed, equiv, frozen and record failed"
c0_first_signoff,bfw_top,signoff_c0,00726ff,0.1055,0.000,0.0023,,0,15584,2406,runs/c0_signoff.rst,"sign-off, 28 passed, mutants (24 of 30), levels and record failed"
c0_signoff,qr_slice,signoff_c0,e5474f2,0.0626,0.000,0.0012,,0,52164,8050,runs/c0_signoff.rst,"sign-off, C0 SIGNOFF PASS with 29 checks"
c0_signoff,vector_partition,signoff_c0,e5474f2,0.0489,0.000,0.0016,,0,48219,7367,runs/c0_signoff.rst,"sign-off, C0 SIGNOFF PASS with 29 checks"
c0_signoff,bfw_top,signoff_c0,e5474f2,0.1055,0.000,0.0023,,0,15584,2406,runs/c0_signoff.rst,"sign-off, C0 SIGNOFF OPEN on mutants (25 of 30) with 29 checks passed, own checks 36 passed and 1 failed (C0 equivalence)"
release_bars_c0,qr_slice,release_c0,e5474f2,,,,,,,,runs/release_1.1.rst,"release bars on C0, SIGNOFF PASS with 30 checks, 15 min 5"
release_bars_c0,vector_partition,release_c0,e5474f2,,,,,,,,runs/release_1.1.rst,"release bars on C0, SIGNOFF PASS with 30 checks, 15 min 5"
signoff_full,qr_slice,final,38755fc,0.0626,0.000,0.0037,,,,8008,runs/signoff_full.rst,"sign-off, A0 SIGNOFF PASS with 28 checks, layouts bit for bit those of a0_b0_final"
signoff_full,vector_partition,final,38755fc,0.0489,0.000,0.0029,,,,7244,runs/signoff_full.rst,"sign-off, A0 SIGNOFF PASS with 28 checks, layouts bit for bit those of a0_b0_final"
signoff_full,bfw_top,final,38755fc,0.1052,0.000,0.0042,,,,2388,runs/signoff_full.rst,"sign-off, A0 SIGNOFF OPEN on mutants (25 of 30) with 28 checks passed, own checks 28 passed"
signoff_full,qr_slice,b0,38755fc,0.0626,0.000,0.0012,,,,8050,runs/signoff_full.rst,"sign-off, B0 SIGNOFF PASS with 29 checks, layouts bit for bit those of a0_b0_final"
signoff_full,vector_partition,b0,38755fc,0.0489,0.000,0.0021,,,,7329,runs/signoff_full.rst,"sign-off, B0 SIGNOFF PASS with 29 checks, layouts bit for bit those of a0_b0_final"
signoff_full,bfw_top,b0,38755fc,0.1052,0.000,0.0023,,,,2406,runs/signoff_full.rst,"sign-off, B0 SIGNOFF OPEN on mutants (25 of 30) with 29 checks passed, own checks 31 passed"
signoff_full,qr_slice,signoff_c0,38755fc,0.0626,0.000,0.0012,,,,8050,runs/signoff_full.rst,"sign-off, C0 SIGNOFF PASS with 29 checks, layout bit for bit that of c0_signoff"
signoff_full,vector_partition,signoff_c0,38755fc,0.0489,0.000,0.0016,,,,7367,runs/signoff_full.rst,"sign-off, C0 SIGNOFF PASS with 29 checks, layout bit for bit that of c0_signoff"
signoff_full,bfw_top,signoff_c0,38755fc,0.1055,0.000,0.0023,,,,2406,runs/signoff_full.rst,"sign-off, C0 SIGNOFF OPEN on mutants (25 of 30) with 29 checks passed, own checks 30 passed and 1 failed (C0 equivalence)"
c0_equiv_trials,vector_partition,equivalence,e5474f2,,,,,,,,runs/c0_equivalence.rst,"four proofs in the build of c0_signoff, layout against the patched RTL EQUIVALENT in 20 s with A0's stages patched as hints"
c0_equiv_make,vector_partition,equivalence,29ae4da,,,,,,,,runs/c0_equivalence.rst,"make c0-equivalence, EQUIVALENT with 2,695 compare points in 23 s, ECO redone with 379 cells added and 1 moved"
c0_equiv_bad,vector_partition,equivalence_bad,29ae4da,,,,,,,,runs/c0_equivalence.rst,"bad netlist with row_b_q[0] fed from row_a_q[1], no answer after 562 s (exit 2), so the check fails"
c0_own_final,all,own_checks_c0,29ae4da,,,,,,,,runs/signoff_full.rst,"make signoff-own REV=c0 in the build of signoff_full, all 30 C0 own checks pass, equivalence 2,695 compare points in 12 s"
vp_c0_equiv_final,vector_partition,signoff_c0,29ae4da,,,,,,,,runs/signoff_full.rst,"sign-off equiv 6 of 6 in 32 s and gatesim 24 of 24 in 211 s on the new reference netlist, SIGNOFF PARTIAL as --only gives"
d0_eco,qr_slice,eco_d0,5b37c96,0.0497,0.000,0.0028,,0,52983,8141,runs/d0_spares.rst,"flow report of the D0 ECO on C0: 63 spare groups, 819 spare cells (1.57%), reach 19.1 um, 63 tie nets routed, no repair"
d0_eco,vector_partition,eco_d0,5b37c96,0.0403,0.000,0.0040,,0,49025,7456,runs/d0_spares.rst,"flow report of the D0 ECO on C0: 62 spare groups, 806 spare cells (1.67%), reach 18.6 um, 62 tie nets routed, no repair"
d0_eco,bfw_top,eco_d0,5b37c96,0.0873,0.000,0.0028,,0,16689,2529,runs/d0_spares.rst,"flow report of the D0 ECO on C0: 85 spare groups, 1,105 spare cells (7.09%), reach 19.2 um, 85 tie nets routed, no repair"
d0_own,all,own_checks_d0,8a7e745,,,,,,,,runs/d0_spares.rst,"make signoff-own REV=d0 after the sign-off runs: 34 passed, 0 failed; spare reach 19.1 / 18.6 / 19.2 um, D0 netlists proved equal to C0's at every level"
d1_eco,bfw_top,eco_d1,238f9e8,0.0873,0.000,0.0028,,0,16689,2529,runs/d1_idle_word.rst,"flow report of the D1 metal-only ECO on D0: 9 spare cells of groups 43 and 51, 22 nets rewired on M1 to M4, held layers from V4 up unchanged, 3 of 7 branched nets partly redrawn (open)"
d1_route_trials,bfw_top,eco_d1,238f9e8,,,,,0,,,runs/d1_idle_word.rst,"three other routings of the D1 change on the same D0 database (two-pass, groups swapped, scratch session with special wiring); none kept every branched net's wiring with the held layers intact"
d1_paths,bfw_top,timing,24a937a,,,,,,,,runs/d1_idle_word.rst,"make d1-paths: worst setup into the changed registers +576.3 to +580.0 ps at SS, hold +31.1 to +39.3 ps at FF, D0 and D1"
d1_equivalence,bfw_top,equivalence,3a0f7bd,,,,,,,,runs/d1_idle_word.rst,"make LEVEL=bfw_top d1-equivalence: D1 synthesis against the D1 patched RTL EQUIVALENT from the resets, layout against that synthesis EQUIVALENT with 3,384 registers paired"
d1_equiv_bad,bfw_top,equivalence_bad,3a0f7bd,,,,,,,,runs/d1_idle_word.rst,"D0 netlist against the D1 synthesis: NOT-EQUIVALENT on the three changed registers, so the check fails"
d0_signoff,vector_partition,signoff_d0,5b37c96,0.0489,0.000,0.0016,,0,49025,7456,runs/d0_d1_signoff.rst,"sign-off, D0 SIGNOFF PASS with 29 checks, 17 min 26, largest process 8.6 GB"
d0_signoff,qr_slice,signoff_d0,7cf818e,0.0626,0.000,0.0012,,0,52983,8141,runs/d0_d1_signoff.rst,"sign-off, D0 SIGNOFF PASS with 29 checks, 16 min 8, largest process 8.6 GB"
d0_signoff,bfw_top,signoff_d0,3824a22,0.1054,0.000,0.0022,,0,16689,2529,runs/d0_d1_signoff.rst,"sign-off, D0 SIGNOFF FAIL on mutants alone (25 of 30), its pending row written during the run; 29 passed, 32 min 9, largest process 8.9 GB"
d1_signoff,bfw_top,signoff_d1,8a7e745,0.1054,0.000,0.0022,,0,16689,2529,runs/d0_d1_signoff.rst,"sign-off, D1 SIGNOFF OPEN on mutants (25 of 30) with 29 checks passed, frozen base layers and layers from V4 up held, 30 min 27, largest process 9.6 GB"
d1_own,all,own_checks_d1,cab7643,,,,,,,,runs/d0_d1_signoff.rst,"make signoff-own REV=d1 after run d1_signoff: 32 passed, 1 failed (metal_only: 3 of 7 branched nets partly redrawn on M1 to M4); D1 netlist proved equal to the synthesis of the patched RTL, scan shift through 44 chains"
d0_signoff,bfw_top,signoff_d0,64ad935,0.1054,0.000,0.0022,,0,16689,2529,runs/d0_d1_signoff.rst,"sign-off again with the pending row in place: D0 SIGNOFF OPEN on mutants (25 of 30) with 29 checks passed, 30 min 6, largest process 8.9 GB, same figures"
d1_mutant_proofs,bfw_top,mutant_proofs,dc0e2a6,,,,,,,,runs/d1_idle_word.rst,"make d1-mutant-proofs: survivor cfg_decoder.sv:199 of the D1 copy PROVED to change no output in 0.8 s"
d0_release,qr_slice,release_d0,57cef4a,0.0626,0.000,0.0012,,0,52983,8141,runs/d0_d1_signoff.rst,"signoff --release on qr_slice.d0 in the d0_signoff build: SIGNOFF PASS with 30 checks, 15 min 53"
d0_release,vector_partition,release_d0,57cef4a,0.0489,0.000,0.0016,,0,49025,7456,runs/d0_d1_signoff.rst,"signoff --release on vector_partition.d0 in the d0_signoff build: SIGNOFF PASS with 30 checks, 15 min 5"
ci_final,all,ci,b3f9c51,,,,,,,,runs/d0_d1_signoff.rst,".ci/run from a clean clone with an empty HOME: passed in 19 min 14 (cab7643 passed in 18 min 46 before the last tool and selftest changes)"
d1_eco_branch,bfw_top,eco_d1,af7de29,0.0873,0.000,0.0028,,0,16689,2529,runs/d1_idle_word.rst,"flow report of the D1 metal-only ECO on D0 with the branch pins joined after the incremental global route: 9 spare cells, 22 nets rewired on M1 to M4 (two untouched nets moved in part to make way), held layers from V4 up unchanged, 7 of 7 branched nets keep their D0 wiring (make LEVEL=bfw_top d1-metal-only: METAL ONLY PASS); router violations 0"
d1_branch_trials,bfw_top,eco_d1,6b820cb,,,,,0,,,runs/d1_idle_word.rst,"two trial routings of the D1 change at three threads beside run d1_eco_branch, branch pins joined after the global route, one with every untouched net also dont_touch: both 7 of 7 branched nets kept, held layers unchanged, the same two untouched nets moved"
d1_branch_checks,bfw_top,signoff_partial_d1,af7de29,,,,,,,,runs/d1_idle_word.rst,"on the layout of d1_eco_branch: make LEVEL=bfw_top d1-equivalence EQUIVALENT (3,384 registers paired, 7,908 compare points), make d1-paths within 0.1 ps of d1_eco, signoff run signoff/bfw_top.d1.toml --only placement,structure,frozen,equiv,electrical,slack,rtl,routing,lvs,drc,goals: all pass (setup +105.4 ps, hold +2.2 ps, DRC on 266 of 1,326 windows, frozen 18 of 18, cells added/removed/moved 0/0/0) but the two bench-cycle goals, which read the bench check that --only left out (SIGNOFF FAIL as a partial run)"
signoff_full_1.2,qr_slice,final,af7de29,0.0626,0.000,0.0037,,,,8008,runs/release_1.2.rst,"sign-off, A0 SIGNOFF PASS, bench 25.4 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,vector_partition,final,af7de29,0.0489,0.000,0.0029,,,,7244,runs/release_1.2.rst,"sign-off, A0 SIGNOFF PASS, bench 27.0 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,bfw_top,final,af7de29,0.1052,0.000,0.0042,,,,2388,runs/release_1.2.rst,"sign-off, A0 SIGNOFF OPEN on mutants (25 of 30), bench 25.8 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,qr_slice,b0,af7de29,0.0626,0.000,0.0012,,,,8050,runs/release_1.2.rst,"sign-off, B0 SIGNOFF PASS, bench 34.8 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,vector_partition,b0,af7de29,0.0489,0.000,0.0021,,,,7329,runs/release_1.2.rst,"sign-off, B0 SIGNOFF PASS, bench 27.7 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,bfw_top,b0,af7de29,0.1052,0.000,0.0023,,,,2406,runs/release_1.2.rst,"sign-off, B0 SIGNOFF OPEN on mutants (25 of 30), bench 25.6 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,qr_slice,signoff_c0,af7de29,0.0626,0.000,0.0012,,,,8050,runs/release_1.2.rst,"sign-off, C0 SIGNOFF PASS, bench 28.0 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,vector_partition,signoff_c0,af7de29,0.0489,0.000,0.0016,,,,7367,runs/release_1.2.rst,"sign-off, C0 SIGNOFF PASS, bench 31.2 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,bfw_top,signoff_c0,af7de29,0.1055,0.000,0.0023,,,,2406,runs/release_1.2.rst,"sign-off, C0 SIGNOFF OPEN on mutants (25 of 30), bench 26.9 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,qr_slice,signoff_d0,af7de29,0.0626,0.000,0.0012,,,,8141,runs/release_1.2.rst,"sign-off, D0 SIGNOFF PASS, bench 27.2 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,vector_partition,signoff_d0,af7de29,0.0489,0.000,0.0016,,,,7456,runs/release_1.2.rst,"sign-off, D0 SIGNOFF PASS, bench 26.1 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,bfw_top,signoff_d0,af7de29,0.1054,0.000,0.0022,,,,2529,runs/release_1.2.rst,"sign-off, D0 SIGNOFF OPEN on mutants (25 of 30), bench 26.0 s, layout bit for bit that of the earlier runs"
signoff_full_1.2,bfw_top,signoff_d1,af7de29,0.1054,0.000,0.0022,,,,2529,runs/release_1.2.rst,"sign-off, D1 SIGNOFF FAIL: size, equiv and gatesim found no synthesized netlist, which make d1-all did not build (fixed in 9dd17f0); mutants 25 of 30; every other check passed"
signoff_d1_1.2,bfw_top,signoff_d1,9dd17f0,0.1054,0.000,0.0022,,,,2529,runs/release_1.2.rst,"make signoff SIGNOFF_REVISIONS=d1 in the release run's checkout after 9dd17f0, the D1 synthesis deleted and rebuilt by make d1-all: D1 SIGNOFF OPEN on mutants (25 of 30), 29 passed, own checks 33 passed 0 failed, 19 min"
own_1.2,all,own_checks,af7de29,,,,,,,,runs/release_1.2.rst,"own checks of the release run: A0 28, B0 31, C0 31, D0 37 and D1 33 passed, none failed"
ci_1.2,all,ci,9dd17f0,,,,,,,,runs/release_1.2.rst,".ci/run from a clean clone with an empty HOME beside the release bars: passed (exit 0) in 18 min 27"
release_bars_1.2,qr_slice,release_d0,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/qr_slice.d0.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS qr_slice.d0: 30 passed, 10 min 53"
release_bars_1.2,vector_partition,release_d0,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/vector_partition.d0.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS vector_partition.d0: 30 passed, 10 min 34"
release_bars_1.2,qr_slice,release_c0,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/qr_slice.c0.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS qr_slice.c0: 30 passed, 9 min 23"
release_bars_1.2,vector_partition,release_c0,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/vector_partition.c0.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS vector_partition.c0: 30 passed, 11 min 7"
release_bars_1.2,qr_slice,release_b0,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/qr_slice.b0.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS qr_slice.b0: 30 passed, 11 min 4"
release_bars_1.2,vector_partition,release_b0,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/vector_partition.b0.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS vector_partition.b0: 30 passed, 11 min 10"
release_bars_1.2,qr_slice,release,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/qr_slice.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS qr_slice: 29 passed, 9 min 7"
release_bars_1.2,vector_partition,release,9dd17f0,,,,,,,,runs/release_1.2.rst,"signoff run signoff/vector_partition.toml --release in the checkout and build of signoff_full_1.2: SIGNOFF PASS vector_partition: 29 passed, 10 min 13"
e0_layout_trial,all,e0_layout,8f237a0,,,,,,,,runs/e0.rst,"make e0-all on the first E0 copy (D1 RTL, then the first repair patch): the chain runs; pins placed afresh (279 of the slice's 283 and 354 of the top's 446 moved against A0), which led to the kept pins"
e0_coefficient_search,qr_slice,model,3757e4a,,,,,,,,runs/e0.rst,"search on the bit-accurate model for R * C_k within 2^32 of 2^47: 2000 random jobs reach about 80% of it; a three-layer job at lambda 4096 and 12043 reaches it in step 1 (R_I = 2^23 - 71, C_1 = 2^24 - 50), model t = (16384, 5575), D1 (-16384, 5575)"
ci_e0,all,ci,4f14e42,,,,,,,,runs/e0.rst,".ci/run from a clean clone with an empty HOME beside signoff_e0_first: passed in 26 min 30, ci-e0 included"
signoff_e0_first,qr_slice,signoff_e0,9af22d3,0.0611,0.000,0.0012,,0,,8188,runs/e0.rst,"make signoff SIGNOFF_REVISIONS=e0 before the last hold stage: SIGNOFF PASS qr_slice.e0, 29 passed"
signoff_e0_first,vector_partition,signoff_e0,9af22d3,0.0567,0.000,-0.0005,,0,,7453,runs/e0.rst,"SIGNOFF FAIL vector_partition.e0 on slack alone: hold -0.5 ps at FF, job_stamp[10] to u_jobs.in_fields_q[51], the flow read +4.0 ps; 28 passed"
signoff_e0_first,bfw_top,signoff_e0,9af22d3,,,,,,,,runs/e0.rst,"the top's checks on the layout before the last hold stage: every check that finished passed but mutants (OPEN, 25 of 30); stopped during DRC once the vector partition's miss was known"
signoff_e0,qr_slice,signoff_e0,f9e24ae,0.0611,0.000,0.0012,,0,53265,8188,runs/e0.rst,"make signoff SIGNOFF_REVISIONS=e0 SIGNOFF_FLAGS=--record: SIGNOFF PASS qr_slice.e0, 29 passed, 768 s, 23.8 GB"
signoff_e0,vector_partition,signoff_e0,f9e24ae,0.0567,0.000,0.0014,,0,49150,7453,runs/e0.rst,"SIGNOFF PASS vector_partition.e0, 29 passed, 722 s, 20.2 GB"
signoff_e0,bfw_top,signoff_e0,f9e24ae,0.1106,0.000,0.0012,,0,17058,2539,runs/e0.rst,"SIGNOFF OPEN bfw_top.e0 on mutants alone (25 of 30), 29 passed, 1256 s, 17.2 GB; bench 51.9 s beside the run's other checks"
signoff_e0,all,own_checks,f9e24ae,,,,,,,,runs/e0.rst,"own checks of E0: 40 passed, 0 failed (flat timing +45.7 / +3.1 ps, clock balance 19.0 / 15.3 ps, pins kept 281 / 687 / 444, E0 netlists equal to the hold ECO's)"
e0_mutant_proofs,bfw_top,mutant_proofs,f9e24ae,,,,,,,,runs/e0.rst,"make e0-mutant-proofs: cfg_decoder.sv:216 on the E0 copy PROVED in 1.2 s"
e0_handoff,all,handoff,6659938,,,,,,,,runs/e0.rst,"make handoff-views REV=e0 LEVEL=... for each level in the build of signoff_e0: 9 files a level"
ci_e0_final,all,ci,e703691,,,,,,,,runs/e0.rst,".ci/run from a clean clone with an empty HOME after run signoff_e0: passed (exit 0) in 22 min 27"
release_bars_e0,qr_slice,release_e0,5da0b4c,,,,,,,,runs/e0.rst,"signoff run signoff/qr_slice.e0.toml --release in the build of signoff_e0: SIGNOFF PASS qr_slice.e0, 30 passed, 12 min"
release_bars_e0,vector_partition,release_e0,5da0b4c,,,,,,,,runs/e0.rst,"signoff run signoff/vector_partition.e0.toml --release in the build of signoff_e0: SIGNOFF PASS vector_partition.e0, 30 passed, 16 min"
