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

# reg_clk against clk on the extraction
# The long clk nets run round the slices, and the routed clk tree ends up some 30 ps later than the
# placement estimate on which reg_clk was delayed, and 15 ps earlier than the global routes
# foretell. Whole buffers of the delay chain go in or out at the port to the nearest match.
set spef $::env(RESULTS_DIR)/5_route.spef
extract_for_timing $spef
read_constraints_after_tree [list read_spef $spef]
set block [ord::get_db_block]
set root_port [$block findBTerm reg_clk]
set chain [get_cells reg_clk_delay*]
with_output_to_variable arrival {report_arrival -scene slow [get_pins clkbuf_0_reg_clk/A]}
if {![regexp {\(reg_clk \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late] || ![llength $chain]} {
  error "route: no delay chain at the root of reg_clk"
}
set step [expr {($early + $late) / 2 / [llength $chain]}]
set count [expr {round(([mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]) / $step)}]

# Hold of the ingress inputs, held back until now (hold_inputs_until_extraction): delay cells in
# front of each register input that lacks hold, of the delay that it lacks.
free_held_inputs
set held_choices [held_input_choices $ingress_hold_margin [input_reference_shifts clk]]
global_route -start_incremental
insert_held_input_cells $held_choices
for {set buffer 0} {$buffer < abs($count)} {incr buffer} {
  if {$count > 0} {
    set root_box [$root_port getBBox]
    insert_buffer -net [[$root_port getNet] getName] -buffer_cell $register_clock_delay_cell \
      -location [list [microns [$root_box xCenter]] [expr {[microns [$root_box yCenter]] + 2.0}]] \
      -buffer_name reg_clk_delay -net_name reg_clk_delay
  } else {
    set loads [[$root_port getNet] getITerms]
    set first [[[lindex $loads 0] getInst] getName]
    if {[llength $loads] != 1 || ![string match reg_clk_delay* $first]} {
      error "route: reg_clk does not enter its delay chain alone"
    }
    remove_buffers $first
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
extract_for_timing $spef
read_constraints_after_tree [list read_spef $spef]
set gaps {}
foreach corner {slow fast} {
  lappend gaps $corner [format %.1f [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival reg_clk $corner]}]]
}
puts "clock: $count delay buffers added at the root of reg_clk (less than 0 removed), clk's registers later by $gaps ps"

# Hold at the fast corner read 12 ps worse on extracted wires than on the global routes, so the
# routed design is repaired once more on its extraction.
repair_on_extraction
puts "router violations: [router_violations $::env(REPORTS_DIR)/5_route_drc.rpt]"

report_stage 5_route
save_stage 5_route
