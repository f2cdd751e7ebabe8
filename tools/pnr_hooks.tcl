# The tree builder spends skew on setup unless -max_skew bounds it, and copies clock gates unless told
# not to, so each gate stays one cell on the tree.
set clock_tree_options [list -max_skew $clock_skew_limit -no_gate_clones]

# setup and hold in one call; ends that meet the hold margin get no padding beyond it, as in the top
# (tools/pnr_top_hooks.tcl)
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}

# repair on extracted wires, routed again where it changed; ends that meet the hold margin get no
# further padding
proc repair_on_extraction {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}
