source [file join [file dirname [info script]] setup.tcl]

read_stage 3_cts
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
read_constraints_after_tree {estimate_parasitics -placement}

# global route and its congestion map
set congestion $::env(REPORTS_DIR)/4_global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
report_congestion $congestion

# repair on the routed estimates: slew and load against the limits that sign-off applies, then setup
# and hold in one call, then route the changed nets again
# A long net that the placement left to a small driver (an INVx1 at 394 ps into a slice's arrival
# pin, against 320) would otherwise wait for the repair after detailed routing.
read_constraints_after_tree {estimate_parasitics -global_routing}
report_clock_tree 4_global_route_tree
repair_design -slew_margin $route_slew_margin
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
check_placement
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
report_congestion $congestion

# antennas, any violation that the check still reports stopping the flow
repair_antennas_by_bridges
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/4_global_route_antenna.rpt]
puts "antennas: $antenna_violations violations"
if {$antenna_violations > 0} {
  error "antenna violations after global routing"
}

estimate_parasitics -global_routing
report_clock_tree 4_global_route
report_stage 4_global_route
save_stage 4_global_route
