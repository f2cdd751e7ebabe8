source [file join [file dirname [info script]] setup.tcl]

read_stage 4_global_route
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
read_constraints_after_tree {estimate_parasitics -placement}

# guides for the detailed route
set congestion $::env(REPORTS_DIR)/5_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"

report_stage 5_route
save_stage 5_route
