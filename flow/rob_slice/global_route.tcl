source [file join [file dirname [info script]] setup.tcl]

read_stage 3_cts
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
read_constraints_after_tree {estimate_parasitics -placement}

# a buffer between each input and the gates that it meets, which sign-off asks of every port
# The buffers come ahead of the repairs, which time them, and again after them for any gate that the
# setup repair has hung on an input since. The held arrival inputs are freed for it, and held again
# with the nets behind the new buffers.
proc buffer_input_gates_held {buffer_cell} {
  free_held_inputs
  buffer_input_gates $buffer_cell
  hold_inputs_until_extraction
}
buffer_input_gates_held $port_buffer
detailed_placement

# global route and its congestion map
set congestion $::env(REPORTS_DIR)/4_global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
report_congestion $congestion

estimate_parasitics -global_routing
repair_setup_and_hold $setup_margin $hold_margin
buffer_input_gates_held $port_buffer

detailed_placement
check_placement
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
report_congestion $congestion

# The kit's LEF carries no antenna rules and the kit has no diode cell, so any violation stops here.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/4_global_route_antenna.rpt]
puts "antennas: $antenna_violations violations"
if {$antenna_violations > 0} {
  error "antenna violations after global routing"
}

estimate_parasitics -global_routing
report_clock_tree 4_global_route
report_stage 4_global_route
save_stage 4_global_route
