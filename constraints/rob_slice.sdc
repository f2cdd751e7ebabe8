set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift bist}} {
  error "rob_slice.sdc: unknown mode $mode"
}

# clock
set period 853
if {$mode eq "shift"} {
  set period 5000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The payload macros come with a typical view only, so their own delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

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
  # each payload macro stays on its march engine for the whole run (QN low is bist_active high)
  set_case_analysis 0 [get_pins *bist_active*/QN]
}

# loads and drivers
set_load 2 [all_outputs]

# An output's net runs on through the channel into the neighbour or the top, so it must leave the
# slice with a fast edge. Without this bound the pass-throughs left at 370 ps at the top.
set_max_transition 160 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# boundary, half the period on either side
set outside [expr {0.5 * $period}]
set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]

# Minimum input delays: budgets that the top must deliver (runs/slice_input_budgets.rst).
# A budget is what the slice needs: an input gets one only where its own path from the pin would
# otherwise take hold cells, which its hold slack from the pin with a minimum input delay of 0 shows.
# On release 1.2's routed slice, with 0 at every input, that slack was at the fast (slow) corner:
#   arr_*       -7.1 (-4.3) ps at u_queue.input_data[49] (the held inputs' delay cells included)
#   cmt_credit +17.4 (+43.4)   rst_n +30.6 (+56.7)   bist_start +18.2 (+41.1)   scan_in +14.6 (+17.5)
# so only the arrival inputs need a budget. They keep 16 ps, which sizes the delay cells of their held
# nets (held_input_patterns in flow/rob_slice/setup.tcl); the top's steering register reaches them
# through the port buffers and pass-throughs no earlier than 24.7 ps after the mean in release 1.2.
# Every other input gets the default of 0. Release 1.2 set 50 ps on cmt_credit, 59 on rst_n and 25
# on bist_start, drawn from one layout's arrivals less 10 ps: margin moved into the top for nothing,
# and its top reached rst_n of u_slice2 at 40.4 ps, and u_slice2's scan inputs 5.6 ps before the mean.
# The top delivers every budget, the default of 0 included, by its own hold repair at the slice pins:
# the slice's timing views carry each input's budget as a floor on its hold check against clk
# (scripts/view_budgets.py, run by make after flow/slice_views.tcl), since the view that the tool writes
# holds the slice's own paths alone (release 1.2's fast view asked rst_n for no more than 67.3 ps
# before the mean, and scan_in[1] 72.6 ps before it). make slice-budgets compares the earliest arrival
# of every input of the four placements at every corner, from flat timing, with these budgets.
# scan_en and test_mode are constant in every mode; their default of 0 is carried too.
set input_budgets {
  arr_*       16
}
foreach {pattern budget} $input_budgets {
  set_input_delay {*}$core -min $budget [get_ports $pattern -filter "direction == input"]
}
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# A path delay from a port counts both outside delays, so the bound below is a quarter of the period
# inside the slice plus the two outside halves. Once the tree is built the input delay counts from
# the registers' mean clock arrival, while the output end of a path delay has no clock, so the bound
# also takes that arrival, with the late derate.
# With several corners loaded (the flow), the first one, the slow corner, gives the arrival.
set tree_latency 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[catch {mean_clock_arrival clk} arrival]} {
    set arrival [mean_clock_arrival clk [[lindex [sta::scenes] 0] name]]
  }
  set tree_latency [expr {1.05 * $arrival}]
}
set pass_bound [expr {2 * $outside + 0.25 * $period + $tree_latency}]

# arrival bus
# A west slice passes the row's arrivals on in the cycle that reaches its east neighbour, so the
# pass-through may take no more than a quarter of the period.
set_max_delay $pass_bound -from [get_ports arr_* -filter "direction == input"] -to [get_ports arr_fwd_*]

# commit bus
# An east slice carries its west neighbour's commits to the merge in the same cycle, so the
# pass-through may take no more than a quarter of the period.
set_max_delay $pass_bound -from [get_ports cmt_fwd_in_*] -to [get_ports cmt_fwd_out_*]
# The merge's credits for a west slice cross its east neighbour within one cycle, so the
# pass-through may take no more than a quarter of the period.
set_max_delay $pass_bound -from [get_ports cmt_credit] -to [get_ports cmt_credit_fwd]

# returns
set return_inputs [get_ports {ret_credit_in ret_hold_in ret_park_in ret_bist_busy_in ret_bist_fail_in}]
set return_forwards [get_ports {ret_credit[1] ret_hold[1] ret_park[1] ret_bist_busy[1] ret_bist_fail[2] ret_bist_fail[3]}]
# An east slice's returns cross its west neighbour to the top in one cycle, so the pass-through may
# take no more than a quarter of the period.
set_max_delay $pass_bound -from $return_inputs -to $return_forwards

# reset, test and bist controls
set control_inputs [get_ports {rst_n test_mode scan_en bist_start}]
set control_forwards [get_ports {rst_n_fwd test_mode_fwd scan_en_fwd bist_start_fwd}]
# The east neighbour takes these controls through a west slice in the cycle that they leave the top,
# so the pass-through may take no more than a quarter of the period.
set_max_delay $pass_bound -from $control_inputs -to $control_forwards

# scan chains of the east neighbour
set scan_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_ret}]
set scan_forwards [get_ports {scan_fwd scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# The east neighbour's chains enter and leave through a west slice in one shift cycle, so the
# pass-through may take no more than a quarter of the period.
set_max_delay $pass_bound -from $scan_inputs -to $scan_forwards
