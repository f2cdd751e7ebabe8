source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# a first placement by wire length gives the scan order
global_placement -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# timing-driven placement of the stitched netlist
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# buffer trees for scan_en and long nets, then legal sites
set_max_fanout $scan_enable_fanout [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place

# congestion estimate
file delete $::env(REPORTS_DIR)/2_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/2_place_congestion.rpt
report_congestion $::env(REPORTS_DIR)/2_place_congestion.rpt
save_stage 2_place
