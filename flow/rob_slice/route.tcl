source [file join [file dirname [info script]] setup.tcl]

read_stage 4_global_route
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
read_constraints_after_tree {estimate_parasitics -placement}

# guides for the detailed route
set congestion $::env(REPORTS_DIR)/5_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# Hold of the arrival inputs, held back until now (hold_inputs_until_extraction): delay cells in
# front of each register input that lacks hold on the extraction, of the delay that it lacks.
set spef $::env(RESULTS_DIR)/5_route.spef
extract_for_timing $spef
read_constraints_after_tree [list read_spef $spef]
free_held_inputs
set held_choices [held_input_choices $hold_margin [input_reference_shifts clk]]
global_route -start_incremental
insert_held_input_cells $held_choices
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# the rest of setup and hold on extracted wires, routed again where it changed
repair_on_extraction
puts "router violations: [router_violations $::env(REPORTS_DIR)/5_route_drc.rpt]"

report_stage 5_route
save_stage 5_route
