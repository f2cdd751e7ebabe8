source [file join [file dirname [info script]] .. lib.tcl]

set design rob_slice
set macro_master fakeram7_64x256

# libraries
# Placement times the slow corner alone. From the clock tree on, CORNERS also loads the fast one,
# so that hold is repaired where it is tightest.
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners [lmap role $::env(CORNERS) {dict get {slow SS fast FF typical TT} $role}]
}
read_kit $corners $macro_master
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG*}

# die
set site asap7sc7p5t
set track_grid 0.192
set die_height 129.6
set core_margin 0.54
set utilization_target 56

# macros, west then east; the west one is mirrored so that both pin edges face the channel
set macro_orientations {MY R0}
set macro_halo {3 2}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layers {M4 M6}
set pin_track_share_limit 0.7
set pin_corner_room 1.0
# A pass-through buffer stands at the input pin and drives across the slice, the channel and into
# the neighbour's pin. With BUFx2 that net reached 357 ps of slew at the top, over the 320 ps limit.
set pass_buffer BUFx4f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_SL
set repeater_length 40.0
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
# the chains that the clock-tree stage stitches again by leaf (flow/scan_leaves.tcl)
set leaf_chains {clk {0 1 2 3}}
set scan_tile 20
set scan_cells {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24

# spare cells (flow/spares.tcl; doc/floorplan.rst, section Spare cells)
# A group serves a change of a few gates in the decide, queue or commit logic: two each of NAND2,
# NOR2 and inverters, an AOI21/OAI21 pair, an XOR2 for the compare and count logic, a BUFx4f to drive
# a wire across the slice, the design's scan flop, and a tie cell for the inputs. RVT like the
# logic, the buffer LVT like the repair buffers; no SLVT.
set spare_group {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx4f_ASAP7_75t_L SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}
set spare_pitch 16
set spare_dense_pitch 10
set spare_regions {{u_decide.*} {u_queue.*} {u_commit.*}}
set spare_keep_out {group:compare}
set spare_reach 4
set spare_fill_distance 30
set spare_fill_reach 10

# placement
set place_seed 1
set place_density 0.62

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
# The skew limit keeps the port registers within 5% of the period of the mean arrival at both corners.
set clock_skew_limit 30
set clock_tree_options {}
# Hold is repaired to this margin and no further. Release 1.1.1 repaired to 20 ps, for two readings
# that the flow now shares with sign-off: flat timing of the block read hold 4 to 6 ps worse than
# the slice alone, and the fast corner's hold fell by up to 12 ps from the global route to the
# extracted wires. The flow times the extraction that sign-off reads (extract_for_timing in
# flow/lib.tcl), and the ECO stage mends what the repairs leave under the margin.
set hold_margin 5
# The delay cells fall under *xp* above. From the clock tree on, hold repair may use the two
# largest, as in the top: HB4xp67 gives 34 to 41 ps at the fast corner in the area of a BUFx4, which
# gives 17. The held inputs and the ECO take HB1xp67 to HB4xp67 by the delay that a pin lacks
# (hold_delay_cells in flow/lib.tcl).
set hold_cells {HB3xp67_ASAP7* HB4xp67_ASAP7*}
# Setup is repaired to sign-off's target of +25 ps at every stage, and the ECO's delay cells keep it.
# Repaired to 5 ps, the route stage read +21.1 ps on its own extraction and the ECO stage +24.3 ps on
# sign-off's, on an input path from cmt_credit[0].
set setup_margin 25
set eco_setup_margin $setup_margin

# The arrival inputs arr_* reach their queue registers through the port buffers. Their hold counts
# from the minimum input delay of the constraints, which the top's earliest arrival sets
# (constraints/rob_slice.sdc), and the estimates before routing misplace the registers' clock
# arrival against the mean: release 1.1.1's slice carried 2,370 hold buffers on these inputs, up to
# five on a bit. These nets are held untouched from the clock tree on, and their hold is repaired
# once, on the routed extraction, with delay cells. The walk takes every buffer behind an input,
# since the pass-through buffer shares the input's net with the register side.
set held_input_patterns {arr_*}
set held_input_branches 1

# fill, in every threshold flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# settings that only the place-and-route tool in use takes
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
