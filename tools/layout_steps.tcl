# Layout steps that use laypnr's own commands and options, called by name from the flow's stage scripts

# Estimates that foretell extraction. laypnr's set_extraction_rules_file; a later set_wire_rc ends it.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# The tree with a bound on skew, which laypnr's builder otherwise spends on timing (-max_skew)
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# Hold repair of the ends that miss the margin only; without -hold_missed_only laypnr also pads ends that
# meet it narrowly, which took 700 to 1,600 buffers a level at global route.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup and hold repair on extracted routes: laypnr's repair_routed_timing repairs, routes the touched nets
# again and extracts, round by round; detailed_route -check_only then counts what the rounds left.
proc repair_after_route {rules hold_margin drc_report} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
  detailed_route -check_only -output_drc $drc_report
}
