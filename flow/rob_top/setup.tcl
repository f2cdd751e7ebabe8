source [file join [file dirname [info script]] .. lib.tcl]

set design rob_top
set window_master fakeram7_2048x39
set slice_master_name rob_slice

# libraries, the slices by their views of each corner
# Placement times the slow corner alone. From the clock tree on, CORNERS also loads the fast one,
# so that hold is repaired where it is tightest.
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners [lmap role $::env(CORNERS) {dict get {slow SS fast FF typical TT} $role}]
}
read_kit $corners $window_master
read_physical $::env(SLICE_VIEWS)/$slice_master_name.lef
foreach corner $corners {
  set role [dict get {SS slow FF fast TT typical} $corner]
  set scene [expr {[llength $corners] > 1 ? [list -corner $role] : {}}]
  read_liberty {*}$scene $::env(SLICE_VIEWS)/${slice_master_name}_$role.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG*}
# The kit's delay cells fall under *xp* above. From the clock tree on, hold repair may use the two
# largest: HB4xp67 gives 34 to 41 ps at the fast corner in the area of a BUFx4, which gives 17. With
# HB1xp67 and HB2xp67 free as well, the repair took HB1xp67 (12 ps) for two thirds of its cells.
set hold_cells {HB3xp67_ASAP7* HB4xp67_ASAP7*}

# die
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 0.54
set track_grid 0.192
set height_step 8.64
set least_channel 6.0
set most_channel 10.0
set macro_halo 1.08
set logic_column 16.2
set back_to_back 0.432
set east_strip 40.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set least_row 10.0

# pins
set west_patterns {in_* nack_*}
set east_patterns {cm_*}
set south_patterns {axil_* scan_* test_mode clk reg_clk rst_n reg_rst_n}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_width 0.544
set m7_pitch_range {9.0 13.0}
# between the VDD and the VSS strap of an M7 pair; width plus gap is a whole number of 0.192 um steps
set m7_pair_spacing 0.416
# M8 and M9 have the same 0.4 ohm a square as the lower layers, so the mesh takes 1.4 um straps
# every 2.5 um, which leaves the 1 um that wide straps must keep apart. With 1.6 um every 5 um the
# first sign-off read 3.2% of drop against the grid's 1.6%.
set mesh_pitch 5.0
set mesh_width 1.4
set bump_pitch 50.0
set bump_pad 16.0
set pad_feed_step 2.0

# routing
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7

# scan
# Chains never mix clocks. Seven run on clk and one on reg_clk, numbered after the slices' sixteen.
set scan_chains {clk {16 17 18 19 20 21 22} reg_clk {23}}
set scan_tile 20
set scan_cells {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24

# spare cells (flow/spares.tcl; doc/floorplan_top.rst, section Spare cells)
# Four groups within reach serve a change of about 40 gates and four flops in one region: two each of
# NAND2, NOR2 and inverters, an AOI21/OAI21 pair, an AO22 as a multiplexer with one inverter, an
# XOR2, a BUFx4f to drive a wire across the region, the design's scan flop, and a tie cell of each
# value. RVT like the logic, the buffer LVT like the repair buffers; no SLVT.
set spare_group {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx4f_ASAP7_75t_L SDFHx1_ASAP7_75t_R
  TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
}
set spare_pitch 30
set spare_dense_pitch 15
set spare_regions {{u_regs.*} {u_core_ctrl.*} {u_admit.* u_ingress.*} {u_counters.*}}
set spare_keep_out {}
set spare_reach 4
set spare_fill_distance 40
set spare_fill_reach 10

# placement
set place_seed 1
set place_density 0.60

# Tie cells: one for each group of up to tie_fanout tied pins that lie within tie_span um of each
# other along the pin edge. The tied pins of a slice edge stand some 0.1 um apart, so a tie cell
# serves pins over about 1.6 um, with a wire of a few microns to each.
set tie_fanout 16
set tie_span 4.0

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_skew_limit 30
set clock_sink_slew 60
set register_clock_delay_cell BUFx12f_ASAP7_75t_L
set register_clock_delay_limit 40
set hold_margin 5
# The ingress inputs' delay cells aim 2 ps past the hold margin: flat timing, whose reference
# register for the port budgets is chosen among the top's registers in a session of its own, read
# ingress paths up to 1.2 ps worse than the flow, 4.4 ps at the fast corner on one.
set ingress_hold_margin [expr {$hold_margin + 2}]
# share of each slew limit kept in hand by the slew repair at global routing, for what detailed
# routing adds
set route_slew_margin 10

# Flat timing of the routed block read a path 16 ps worse than the flow did against the slices'
# views, so setup is repaired with a margin, and the ECO's delay cells keep it.
set setup_margin 15
set eco_setup_margin $setup_margin

# fill, in every threshold flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Nets from the ingress inputs in_* to their port registers, through the port buffers. Hold on these
# paths counts from the mean clock arrival of all registers, and the estimates before routing misplace
# that mean against the ingress registers: in the layout of release 1.0 the clock-tree stage read the
# ingress registers 15 ps after the mean at the fast corner and the routed extraction 12 ps before
# it, so that each bit kept about 27 ps of hold buffers more than it needed. These nets are held
# untouched until the routed extraction, where their hold is repaired once (held_input_nets and the
# procedures after it in flow/lib.tcl). The walk follows buffers that are their net's only load.
set held_input_patterns {in_*}
set held_input_branches 0

# commands of the place-and-route tool that are not OpenROAD's
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
