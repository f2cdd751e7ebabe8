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

# scan chains in the order of the tree's leaves
# Release 1.1.1's slice, stitched before the tree, carried 1,002 hold buffers on scan links, nearly
# all between leaves; the top's chains, stitched again by leaf, went from 1,474 to 61.
source [file join [file dirname [info script]] .. scan_leaves.tcl]

# port delays from the built tree
read_constraints_after_tree {estimate_parasitics -placement}

# delay cells for hold from here on
unset_dont_use [get_lib_cells $hold_cells]

# hold on the arrival inputs waits for the routed extraction
hold_inputs_until_extraction

# setup and hold at both corners, in one call, ends that meet the hold margin left as they are
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree 3_cts
report_stage 3_cts
save_stage 3_cts
