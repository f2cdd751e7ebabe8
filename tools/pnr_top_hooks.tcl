# The tree builder spends skew on setup unless -max_skew bounds it, and copies clock gates unless told
# not to, so each gate stays one cell on the tree. Its default slew aim left 41 register clock pins
# at 71 ps at the typical corner, over sign-off's 60 ps, so the sinks get a limit of their own.
set clock_tree_options [list -max_skew $clock_skew_limit -no_gate_clones -max_sink_slew $clock_sink_slew]

# The kit has no diode cell, so antennas may only be bridged to a higher layer.
proc repair_antennas_by_bridges {} {
  repair_antennas -jumper_only -ratio_margin 10
}

# repair on extracted wires, routed again where it changed
proc repair_on_extraction {} {
  repair_routed_timing -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}

proc wiring_faults {} {
  return [check_wiring]
}
