# Layout steps that use laypnr's own commands and options, called by name from the flow's stage scripts

# Tracks in step with the rows where they miss cell pins or lie too near the rails (laypnr's align_tracks)
proc align_tracks_to_rows {} {
  align_tracks
}

# Estimates that foretell extraction. laypnr's set_extraction_rules_file; a later set_wire_rc ends it.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# The tree with a bound on skew, which laypnr's builder otherwise spends on timing (-max_skew), aiming at
# a share of the clock slew limit (-load_ratio scales the aim by its value over 0.6)
proc build_clock_tree {max_skew slew_share} {
  clock_tree_synthesis -max_skew $max_skew -load_ratio [expr {0.6 * $slew_share}]
}

# A standing tree evened out to the skew bound again after cells were put into it (laypnr's repair_clock_tree)
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Hold repair of the ends that miss the margin only; without -hold_missed_only laypnr also pads ends that
# meet it narrowly, which took 700 to 1,600 buffers a level at global route.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup and hold repair on extracted routes: laypnr's repair_routed_timing repairs, routes the touched nets
# again and extracts, round by round, its hold repair on missed ends only; detailed_route -check_only then
# counts what the rounds left. Slew repair takes the level's options (-design_args).
proc repair_after_route {rules hold_margin design_options drc_report} {
  repair_routed_timing -hold_margin $hold_margin -hold_args -hold_missed_only -extract_args [list -ext_model_file $rules] \
    -design_args $design_options
  detailed_route -check_only -output_drc $drc_report
}
