source [file join [file dirname [info script]] setup.tcl]

read_stage 5_eco
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
puts "wiring faults: [wiring_faults]"
save_stage final

# netlist without taps and fill, for flat timing
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final_flat.v

# timing on extracted wires
# Extraction drops the router's patches, so it runs only once the final database is written. The
# platform gives M8 and M9 no resistance, so they take the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef $::env(RESULTS_DIR)/final.spef
extract_for_timing $spef
read_constraints_after_tree [list read_spef $spef]
report_clock_tree final
report_stage final
