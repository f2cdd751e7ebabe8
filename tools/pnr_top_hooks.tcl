# The tree builder spends skew on setup unless -max_skew bounds it, and copies clock gates unless told
# not to, so each gate stays one cell on the tree. Its default slew aim left 41 register clock pins
# at 71 ps at the typical corner, over sign-off's 60 ps, so the sinks get a limit of their own.
set clock_tree_options [list -max_skew $clock_skew_limit -no_gate_clones -max_sink_slew $clock_sink_slew]

# The kit has no diode cell, so antennas may only be bridged to a higher layer.
proc repair_antennas_by_bridges {} {
  repair_antennas -jumper_only -ratio_margin 10
}

# setup and hold in one call; ends that meet the hold margin get no padding beyond it
# Before detailed routing, such padding took about 1,000 hold buffers in a trial of this flow, on
# ends whose hold the repair after routing then found met.
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}

# repair on extracted wires, routed again where it changed
# Ends that meet the hold margin on the extraction get no further padding: with padding, the repair
# put 863 hold buffers on ends of which one missed the margin.
proc repair_on_extraction {} {
  repair_routed_timing -hold_margin $::hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}

proc wiring_faults {} {
  return [check_wiring]
}

# The tool buffers nets into and over hardened blocks, resets among them, for sharper edges against
# crosstalk, which no limit of the Liberty or the SDC asks for. Kept in the database from placement on.
proc crosstalk_cures_off {} {
  set_signoff_parts -noise_cures 0
}
