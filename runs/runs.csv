run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,record
qr_slice_first_placement,qr_slice,global_place,a41ab3a,0.007,0.000,0.028,,,73950,10047,runs/qr_slice_first_placement.rst
qr_slice_first_placement,qr_slice,detail_place,a41ab3a,0.054,0.000,0.034,0,,72899,10033,runs/qr_slice_first_placement.rst
strip_outline_and_placement,qr_slice,detail_place,48054f2,0.0615,0.000,0.0102,0,,49519,7847,runs/strip_outline_and_placement.rst
strip_outline_and_placement,vector_partition,global_place,48054f2,0.0599,0.000,-0.0016,,,41080,6774,runs/strip_outline_and_placement.rst
strip_outline_and_placement,vector_partition,detail_place,48054f2,0.0517,0.000,-0.0017,0,,41098,6775,runs/strip_outline_and_placement.rst
strip_outline_and_placement,bfw_top,global_place,00d494f,0.1012,0.000,0.0075,,,11499,2082,runs/strip_outline_and_placement.rst
strip_outline_and_placement,bfw_top,detail_place,00d494f,0.1001,0.000,0.0083,0,,11330,2076,runs/strip_outline_and_placement.rst
routed_levels,qr_slice,global_route,2fb268f,0.0417,0.000,0.0051,0,,50443,7946,runs/routed_levels.rst
routed_levels,qr_slice,final,2fb268f,0.0369,0.000,0.0051,0,0,50474,7948,runs/routed_levels.rst
routed_levels,vector_partition,global_route,2fb268f,0.0452,0.000,0.0051,0,,45073,7159,runs/routed_levels.rst
routed_levels,vector_partition,final,2fb268f,0.0446,0.000,0.0051,0,0,45144,7164,runs/routed_levels.rst
routed_levels,bfw_top,global_route,2fb268f,0.0205,0.000,0.0051,0,,13588,2250,runs/routed_levels.rst
routed_levels,bfw_top,final,2fb268f,0.0295,0.000,0.0051,0,0,13633,2253,runs/routed_levels.rst
top_closure,qr_slice,global_route,bef4f45,0.0417,0.000,0.0051,0,,50443,7946,runs/top_closure.rst
top_closure,qr_slice,final,bef4f45,0.0369,0.000,0.0051,0,0,50474,7948,runs/top_closure.rst
top_closure,vector_partition,global_route,bef4f45,0.0423,0.000,0.0051,0,,44742,7089,runs/top_closure.rst
top_closure,vector_partition,final,bef4f45,0.0410,0.000,0.0050,0,0,44816,7094,runs/top_closure.rst
top_closure,bfw_top,global_route,bef4f45,0.0108,0.000,0.0051,0,,13992,2249,runs/top_closure.rst
top_closure,bfw_top,final,bef4f45,0.0206,0.000,0.0051,0,0,14059,2254,runs/top_closure.rst
power_grid,qr_slice,final,402199e,0.0460,0.000,0.0051,,0,50765,7984,runs/power_grid.rst
power_grid,bfw_top,final,295dcb7,0.0303,0.000,0.0051,,0,13602,2222,runs/power_grid.rst
top_signoff_closure,qr_slice,global_route,184c1e6,0.045,0.000,0.005,0,,51398,8004,runs/top_signoff_closure.rst
top_signoff_closure,qr_slice,final,184c1e6,0.050,0.000,0.005,0,0,51449,8008,runs/top_signoff_closure.rst
top_signoff_closure,vector_partition,global_route,184c1e6,0.033,0.000,0.005,0,,46315,7238,runs/top_signoff_closure.rst
top_signoff_closure,vector_partition,final,184c1e6,0.040,0.000,0.005,0,0,46390,7244,runs/top_signoff_closure.rst
top_signoff_closure,bfw_top,global_route,184c1e6,0.044,0.000,0.005,0,,15035,2366,runs/top_signoff_closure.rst
top_signoff_closure,bfw_top,final,184c1e6,0.101,0.000,0.005,0,0,15063,2368,runs/top_signoff_closure.rst
routed_clock_balance,bfw_top,final,e5488c9,0.091,0.000,0.005,0,,15046,2370,runs/top_clock_balance.rst
top_mutants_patience,bfw_top,mutants,d9cfb36,,,,,,,,runs/top_mutants_patience.rst
b0_eco,qr_slice,b0_final,4e0ba8a,0.050,0.000,0.003,,0,52164,8050,runs/b0_eco.rst
b0_eco,vector_partition,b0_final,4e0ba8a,0.040,0.000,0.004,,0,47840,7329,runs/b0_eco.rst
b0_eco,bfw_top,b0_final,4e0ba8a,0.090,0.000,0.003,,0,15611,2403,runs/b0_eco.rst
top_supply_feed_h-supply-ir0,bfw_top,final,d9cfb36,0.1005,0.000,0.0051,0,0,15063,2368,runs/top_supply_feed.rst
top_supply_feed_h-supply-ir0-pads,bfw_top,final,d9cfb36,0.1005,0.000,0.0051,0,0,15063,2368,runs/top_supply_feed.rst
top_supply_feed_first,bfw_top,global_route,fbf89c3,0.1087,0.000,0.0050,0,,14540,2325,runs/top_supply_feed.rst
top_supply_feed_first,bfw_top,final,fbf89c3,0.1120,0.000,0.0051,0,0,14581,2329,runs/top_supply_feed.rst
top_supply_feed_h-supply-ir1,bfw_top,final,fbf89c3,0.1120,0.000,0.0051,0,0,14581,2329,runs/top_supply_feed.rst
top_supply_feed_h-supply-ir2,bfw_top,final,fbf89c3,0.1120,0.000,0.0051,0,0,14581,2329,runs/top_supply_feed.rst
top_supply_feed_h-supply-timing,bfw_top,final,fbf89c3,0.1210,0.000,0.0046,0,0,14581,2329,runs/top_supply_feed.rst
top_supply_feed_second,bfw_top,global_route,f950bdc,0.0691,0.000,0.0052,0,,15376,2405,runs/top_supply_feed.rst
top_supply_feed_second,bfw_top,final,f950bdc,0.1008,0.000,0.0051,0,0,15388,2406,runs/top_supply_feed.rst
top_supply_feed_h-supply-ir3,bfw_top,final,f950bdc,0.1008,0.000,0.0051,0,0,15388,2406,runs/top_supply_feed.rst
top_supply_feed_h-supply-timing2,bfw_top,final,f950bdc,0.1103,0.000,0.0045,0,0,15388,2406,runs/top_supply_feed.rst
mutant_proofs,bfw_top,rtl,c0262f8,,,,,,,,runs/mutant_proofs.rst
a0_b0_signoff,qr_slice,final,3a3d35e,0.063,0.000,0.004,0,0,51449,8008,runs/a0_b0_signoff.rst
a0_b0_signoff,vector_partition,final,3a3d35e,0.049,0.000,0.003,0,0,46390,7244,runs/a0_b0_signoff.rst
a0_b0_signoff,bfw_top,final,3a3d35e,0.109,0.000,0.004,0,0,15260,2387,runs/a0_b0_signoff.rst
a0_b0_signoff,qr_slice,b0,3a3d35e,0.063,0.000,0.001,0,0,52164,8050,runs/a0_b0_signoff.rst
a0_b0_signoff,vector_partition,b0,3a3d35e,0.049,0.000,0.002,0,0,47840,7329,runs/a0_b0_signoff.rst
a0_b0_signoff,bfw_top,b0,3a3d35e,0.109,0.000,0.002,0,0,15578,2406,runs/a0_b0_signoff.rst
top_clock_slew_fix,bfw_top,final,c1820c3,,,,0,,,,runs/a0_b0_signoff.rst
release_1.0,qr_slice,release,3a3d35e,,,,,,,,runs/release_1.0.rst
release_1.0,vector_partition,release,3a3d35e,,,,,,,,runs/release_1.0.rst
a0_b0_final,qr_slice,final,ba82e3f,0.063,0.000,0.004,0,0,51449,8008,runs/a0_b0_final.rst
a0_b0_final,vector_partition,final,ba82e3f,0.049,0.000,0.003,0,0,46390,7244,runs/a0_b0_final.rst
a0_b0_final,bfw_top,final,ba82e3f,0.105,0.000,0.004,0,0,15270,2388,runs/a0_b0_final.rst
a0_b0_final,qr_slice,b0,ba82e3f,0.063,0.000,0.001,0,0,52164,8050,runs/a0_b0_final.rst
a0_b0_final,vector_partition,b0,ba82e3f,0.049,0.000,0.002,0,0,47840,7329,runs/a0_b0_final.rst
a0_b0_final,bfw_top,b0,ba82e3f,0.105,0.000,0.002,0,0,15584,2406,runs/a0_b0_final.rst
release_bars,qr_slice,release,ba82e3f,,,,,,,,runs/release_1.0.rst
release_bars,vector_partition,release,ba82e3f,,,,,,,,runs/release_1.0.rst
release_bars,qr_slice,release_b0,ba82e3f,,,,,,,,runs/release_1.0.rst
release_bars,vector_partition,release_b0,ba82e3f,,,,,,,,runs/release_1.0.rst
mutant_proofs_final,bfw_top,mutant_proofs,ba82e3f,,,,,,,,runs/mutant_proofs.rst
top_mutants_r1,bfw_top,mutants,89eea65,,,,,,,,runs/release_1.0_errata.rst
top_mutants_r2,bfw_top,mutants,89eea65,,,,,,,,runs/release_1.0_errata.rst
bench_times_r1,bfw_top,bench,89eea65,,,,,,,,runs/release_1.0_errata.rst
mutant_proofs_errata,bfw_top,mutant_proofs,01ef476,,,,,,,,runs/mutant_proofs.rst
top_mutants_p30,bfw_top,mutants,89eea65,,,,,,,,runs/release_1.0_errata.rst
c0_eco,vector_partition,c0_final,5308bc7,0.040,0.000,0.004,,0,48219,7367,runs/c0_eco.rst
c0_first_signoff,qr_slice,signoff_c0,de7d497,0.0626,0.000,0.0012,,0,52164,8050,runs/c0_signoff.rst
c0_first_signoff,vector_partition,signoff_c0,9ac6313,0.0489,0.000,0.0016,,0,48219,7367,runs/c0_signoff.rst
c0_first_signoff,bfw_top,signoff_c0,00726ff,0.1055,0.000,0.0023,,0,15584,2406,runs/c0_signoff.rst
c0_signoff,qr_slice,signoff_c0,e5474f2,0.0626,0.000,0.0012,,0,52164,8050,runs/c0_signoff.rst
c0_signoff,vector_partition,signoff_c0,e5474f2,0.0489,0.000,0.0016,,0,48219,7367,runs/c0_signoff.rst
c0_signoff,bfw_top,signoff_c0,e5474f2,0.1055,0.000,0.0023,,0,15584,2406,runs/c0_signoff.rst
release_bars_c0,qr_slice,release_c0,e5474f2,,,,,,,,runs/release_1.1.rst
release_bars_c0,vector_partition,release_c0,e5474f2,,,,,,,,runs/release_1.1.rst
