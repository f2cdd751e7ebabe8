source [file join [file dirname [info script]] setup.tcl]

read_stage 2_place
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The platform prices clock wires at the average of the stack; the trunks run on M5.
set_wire_rc -clock -layer M5

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 3_cts_tree

# port delays from the built tree
read_constraints_after_tree {estimate_parasitics -placement}

# setup first, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree 3_cts
report_stage 3_cts
save_stage 3_cts
