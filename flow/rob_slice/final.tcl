source [file join [file dirname [info script]] setup.tcl]

read_stage 5_eco
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
save_stage final

# timing on extracted wires
# Extraction drops the router's patches, so it runs only once the final database is written.
set spef $::env(RESULTS_DIR)/final.spef
extract_for_timing $spef
read_constraints_after_tree [list read_spef $spef]
report_clock_tree final
report_stage final
