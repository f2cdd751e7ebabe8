source [file join [file dirname [info script]] .. lib.tcl]

set design rob_slice
set macro_master fakeram7_64x256

# libraries
read_kit SS $macro_master
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG*}

# die
set site asap7sc7p5t
set track_grid 0.192
set die_height 129.6
set core_margin 0.54
set utilization_target 56

# macros
set macro_orientation R270
set macro_halo {2 3}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layers {M4 M6}
set pin_track_share_limit 0.7
set pin_corner_room 1.0
set pin_partners {
  {^(cmt_fwd_in|cmt_credit_fwd)}        -
  {^arr_fwd_(.*)$}                     {arr_\1}
  {^(rst_n|test_mode|scan_en|bist_start)_fwd$} {\1}
  {^scan_fwd(\[\d+\])$}                {scan_in\1}
  {^scan_ret(\[\d+\])$}                {scan_out\1}
  {^cmt_credit(\[\d+\])$}              {cmt_credit_fwd\1}
  {^ret_bist_fail_in(\[\d+\])$}        {ret_bist_fail\1}
  {^ret_(credit|hold|park|bist_busy)_in$} {ret_\1[0]}
  {^cmt_fwd_out_}                      {}
  {^cmt_(.*)$}                         {cmt_fwd_in_\1}
}

# compare logic
set compare_entry_registers {u_entries.gen_entry*fields*}
set compare_arrival_registers {u_queue.*}
set compare_decision_registers {u_entries.waits_for* u_entries.older* u_entries.passed* u_entries.parked* u_entries.new_* u_decide.*}

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0}
set m6_strap {-width 0.288 -spacing 4.032 -pitch 8.64 -offset 2.0}

# routing
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M6

# scan
set scan_chains 4
set scan_cells {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_seed 1
set place_density 0.62

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin 0.0
