set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift bist}} {
  error "rob_top.sdc: unknown mode $mode"
}

# clocks
set clk_period 853
set reg_clk_period 1706
if {$mode eq "shift"} {
  set clk_period 5000
  set reg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The window macros come with a typical view only, so their own delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# test controls
if {$mode in {func bist}} {
  # scan chains hold their data in operation
  set_case_analysis 0 [get_ports scan_en]
  # clock gates follow their enables in operation
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # every chain shifts
  set_case_analysis 1 [get_ports scan_en]
  # clock gates stay open while the chains shift
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "bist"} {
  # each window macro stays on its march engine for the whole run (QN low is bist_active high)
  set_case_analysis 0 [get_pins *bist_active*/QN]
}

# loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Budgets count from the register nearest the mean clock arrival at the top's own registers. Flat
# timing of the block names that register, because with the slices flat their registers would
# join the mean.
source /opt/signoff/sdc.tcl
if {[info exists ::flat_port_reference]} {
  set core [list -clock clk -reference_pin [get_pins $::flat_port_reference]]
} else {
  set core [at_mean_arrival clk]
}
set register_side [at_mean_arrival reg_clk]

# ingress
set ingress_inputs [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core -max 341 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 341 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# nack
set_output_delay {*}$core -max 384 [get_ports nack_*]
set_output_delay {*}$core -min 0 [get_ports nack_*]

# commit
set commit_outputs [get_ports cm_* -filter "direction == output"]
set_input_delay {*}$core -max 427 [get_ports cm_ready]
set_input_delay {*}$core -min 0 [get_ports cm_ready]
set_output_delay {*}$core -max 427 $commit_outputs
set_output_delay {*}$core -min 0 $commit_outputs

# registers on reg_clk
set register_inputs [get_ports axil_* -filter "direction == input"]
set register_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$register_side -max 768 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 768 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# resets
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_side -max [expr {0.5 * $reg_clk_period}] [get_ports reg_rst_n]
set_input_delay {*}$register_side -min 0 [get_ports reg_rst_n]

# test controls, static in operation
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan chains, the last one on reg_clk
# The chain ends sit at the south edge beside the test controller, and a slice chain reaches its
# port through a west slice's pass-through, so the ports leave only a tenth of the period outside.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.1 * $clk_period}] [get_ports $core_chain_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core -max [expr {0.1 * $clk_period}] [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$register_side -max [expr {0.1 * $reg_clk_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_side -max [expr {0.1 * $reg_clk_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[23]}]
