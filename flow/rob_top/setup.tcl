source [file join [file dirname [info script]] .. lib.tcl]

set design rob_top
set window_master fakeram7_2048x39
set slice_master_name rob_slice

# libraries, slow corner, the slices by their placed views
read_kit SS $window_master
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG*}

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
set least_row 14.0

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
set mesh_pitch 10.0
set mesh_width 1.6
set bump_pitch 50.0
set bump_pad 16.0

# routing
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7

# placement
set place_seed 1
set place_density 0.60
