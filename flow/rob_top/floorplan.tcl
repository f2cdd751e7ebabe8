source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# macros by master
set slice_master [$db findMaster $slice_master_name]
set slices {}
set windows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master_name} {
    lappend slices $inst
  } elseif {$master eq $window_master} {
    lappend windows $inst
  }
}
if {[llength $slices] != 4 || [llength $windows] != 4} {
  error "floorplan: expected 4 $slice_master_name and 4 $window_master, found [llength $slices] and [llength $windows]"
}

# Sizes are in database units from here on, and go to snap as reals so that it rounds the right
# way. Origins, the slice pitch and the pins sit on the 0.192 um grid common to the M4 to M7 tracks.
set grid [dbu $track_grid]
set halo [dbu $macro_halo]
set column [dbu $logic_column]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set window_width [[$db findMaster $window_master] getWidth]
set window_height [[$db findMaster $window_master] getHeight]
if {$slice_width % $grid || $slice_height % [dbu $height_step]} {
  error "floorplan: slice [microns $slice_width] x [microns $slice_height] um is off the $track_grid um grid or the $height_step um height step"
}

# west strip: ingress column, two mirrored pairs of window macros around their logic columns, and
# the steering column next to the array
set west_strip [expr {4 * $column + 4 * $window_width + [dbu $back_to_back]}]

# M7 strap pitch and the channel between the slice columns
# The slice width plus the channel is a whole number of M7 strap pitches, so the straps cross the
# slices' M6 straps at the same places in all four. The narrowest channel from 6 um that gives a
# strap pitch between 9 and 13 um on the grid is taken: finer straps take too many M7 tracks over the
# slices, coarser ones feed the slices' M6 straps at too few points.
set slice_steps [expr {$slice_width / $grid}]
set channel_steps [expr {int(ceil([dbu $least_channel] / double($grid)))}]
lassign $m7_pitch_range least_pitch most_pitch
set best {}
for {set straps 6} {$straps <= 14} {incr straps} {
  set pitch [expr {(($slice_steps + $channel_steps + $straps - 1) / $straps) * $grid}]
  if {$pitch < [dbu $least_pitch] || $pitch > [dbu $most_pitch]} {
    continue
  }
  set channel [expr {$straps * $pitch - $slice_width}]
  if {$best eq "" || $channel < [lindex $best 0]} {
    set best [list $channel $pitch $straps]
  }
}
if {$best eq "" || [lindex $best 0] > [dbu $most_channel]} {
  error "floorplan: no M7 strap pitch gives a channel of $most_channel um or less"
}
lassign $best channel_x m7_pitch m7_straps
set channel_y [expr {$channel_steps * $grid}]

# die
# Rows north and south of the array carry the wires that pass from strip to strip.
set margin_y [dbu $height_step]
set array_x [expr {int([snap [expr {double($west_strip + $halo)}] $grid 0 up])}]
set array_y $margin_y
set array_width [expr {2 * $slice_width + $channel_x}]
set array_height [expr {2 * $slice_height + $channel_y}]
set die_width [expr {int([snap [expr {double($array_x + $array_width + $halo + [dbu $east_strip])}] $grid 0 up])}]
set die_height [expr {int([snap [expr {double($array_y + $array_height + $margin_y)}] [dbu $row_height] 0 up])}]

# The core stands back from the die edge so that the outer rails and the straps that end on them
# stay inside the die.
set die [list 0 0 [microns $die_width] [microns $die_height]]
set core [list $core_margin $core_margin [microns [expr {$die_width - [dbu $core_margin]}]] \
  [microns [expr {$die_height - [dbu $core_margin]}]]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices in R0, slice k in column k % 2 and row 1 - k / 2
foreach inst $slices {
  if {![regexp {^u_slice([0-3])$} [$inst getName] -> index]} {
    error "floorplan: slice instance [$inst getName] is not u_slice0 to u_slice3"
  }
  set x [expr {$array_x + ($index % 2) * ($slice_width + $channel_x)}]
  set y [expr {$array_y + (1 - $index / 2) * ($slice_height + $channel_y)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Nets from slice to slice cross a channel between pins at the same height, so they stay straight
# wires without buffers.
set channel_nets 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set between_slices 1
  foreach iterm $iterms {
    if {[[$iterm getInst] getMaster] ne $slice_master} {
      set between_slices 0
      break
    }
  }
  if {$between_slices} {
    $net setDoNotTouch 1
    incr channel_nets
  }
}

# window macros, centred on the array, in two mirrored pairs with their pins facing a shared column
# Macro m holds half m[0] of the entries of bank m[1], so each pair takes one half of both banks
# (u_ram0 with u_ram2, u_ram1 with u_ram3) and its column holds that half's bank multiplexer and
# write data. The first of each pair is mirrored (MY) so that its pin edge, on the left in R0, faces
# east. A y on a multiple of 2.16 um keeps the macro pins on M4 tracks and the macro edges on the
# row grid.
set windows [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $windows]
set windows [lmap index {0 2 1 3} {lindex $windows $index}]
set window_y [expr {int([snap [expr {$array_y + ($array_height - $window_height) / 2.0}] [dbu 2.16] 0 down])}]
set x $column
foreach inst $windows orient {MY R0 MY R0} {
  $inst setOrient $orient
  $inst setLocation [expr {int([snap [expr {double($x)}] [dbu $site_width] 0 down])}] $window_y
  $inst setPlacementStatus FIRM
  if {$orient eq "MY"} {
    incr x [expr {$window_width + $column}]
  } else {
    incr x [expr {$window_width + [dbu $back_to_back]}]
  }
}

# rows and taps
# Row pieces under 10 um beside a macro are dropped. This empties the channel between the slice
# columns, which the top crosses with wires only, and keeps the 14 um rows of the window columns.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row

# pins
# The south edge takes its pins only under the west strip, where the register block and the clock
# roots sit.
set west_ports [port_bits $west_patterns]
set east_ports [port_bits $east_patterns]
set south_ports [port_bits $south_patterns]
set sided [expr {[llength $west_ports] + [llength $east_ports] + [llength $south_ports]}]
if {$sided != [llength [port_bits *]]} {
  error "floorplan: $sided of [llength [port_bits *]] ports have an edge"
}
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:0-[microns $west_strip]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 \
  -min_distance 2 -min_distance_in_tracks

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and the strips' own straps
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_strap
add_pdn_stripe -grid top -layer M6 {*}$m6_strap

# M7 over the whole die in pairs, a VDD strap and a VSS strap side by side, one pair over the middle
# of each slice column
# The top's drop analysis takes a slice's current in at the middle of each of its M6 pins, so each
# net wants a strap of its own near that line. With VSS straps half a pitch from VDD, the middle of
# the VSS pins lay 6.3 um from the nearest VSS strap along a 0.288 um pin, and the second whole
# sign-off read 2.06% on VSS against 1.13% on VDD. Strap centres stay on the grid counted from the
# core's corner, and offsets give the strap's centre.
set core_x0 [dbu $core_margin]
set pin_middles {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend pin_middles [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set pin_middles [lsort -unique -integer $pin_middles]
if {[llength $pin_middles] != 1} {
  error "floorplan: the slice's M6 supply pins have [llength $pin_middles] middles, not one"
}
set pair_step [dbu [expr {$m7_width + $m7_pair_spacing}]]
if {$pair_step % $grid} {
  error "floorplan: the M7 pair step of [microns $pair_step] um is off the $track_grid um grid"
}
set pair_vdd [expr {$array_x + [lindex $pin_middles 0] - $pair_step / 2}]
set pair_vdd [expr {$core_x0 + int(round(double($pair_vdd - $core_x0) / $grid)) * $grid}]
set m7_offset [expr {($pair_vdd - $core_x0) % $m7_pitch}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch [microns $m7_pitch] -offset [microns $m7_offset] \
  -spacing $m7_pair_spacing -starts_with POWER

# M8 and M9 mesh under the bumps
# Straps alternate VDD and VSS every half pitch and each bump sits midway between a VDD and a VSS
# strap, so a 16 um pad covers several straps of its own net on each layer.
set bump_step [dbu $bump_pitch]
set bump_columns [expr {$die_width / $bump_step}]
set bump_rows [expr {$die_height / $bump_step}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_step) / 2 / $grid * $grid}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_step) / 2 / $grid * $grid}]
set mesh_step [dbu $mesh_pitch]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_offset [microns [expr {($bump_y0 - $core_x0 - $mesh_step / 4) % $mesh_step}]]
set m9_offset [microns [expr {($bump_x0 - $core_x0 - $mesh_step / 4) % $mesh_step}]]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset \
  -spacing $mesh_spacing -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset \
  -spacing $mesh_spacing -starts_with POWER

# vias
# Above M6 the default via arrays break the cut spacing rules, so the cut pitch is given.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices take their supply from M7 onto their M6 straps, window macros from M5 onto their M4 rails
# The strips' own straps stop a halo short of the slices. Their pins fill nearly every M4 and M6
# track along the west and east edges, and M5 straps in the gap left global routing one track
# short there.
define_pdn_grid -name slices -macro -cells $slice_master_name -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name windows -macro -cells $window_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid windows -layers {M4 M5}
pdngen

# strap points of a net on one layer: where each strap crosses the line or box given, in dbu
proc strap_points {net layer x_low x_high y_low y_high} {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getDX] > [$box getDY]} {
        set x [expr {max($x_low, [$box xMin])}]
        if {$x > $x_high || [$box xMax] < $x_low || $y < $y_low || $y > $y_high} {
          continue
        }
      } else {
        set y [expr {max($y_low, [$box yMin])}]
        if {$y > $y_high || [$box yMax] < $y_low || $x < $x_low || $x > $x_high} {
          continue
        }
      }
      lappend points [list $x $y]
    }
  }
  return [lsort -unique $points]
}

# bumps, VDD and VSS alternating, and their feed points on the M9 straps under each pad
set pad_half [dbu [expr {$bump_pad / 2}]]
set bumps [open $::env(RESULTS_DIR)/bumps.tsv w]
puts $bumps "net\tx_um\ty_um"
set sources {VDD {} VSS {}}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set bump_column 0} {$bump_column < $bump_columns} {incr bump_column} {
    set net [expr {($row + $bump_column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $bump_column * $bump_step}]
    set y [expr {$bump_y0 + $row * $bump_step}]
    puts $bumps "$net\t[microns $x]\t[microns $y]"
    # The pad meets its straps over its whole height, so each strap under it is fed every 2 um.
    # A single point on each strap put the first sign-off's drop at 3.2%.
    set points {}
    for {set step -$pad_half} {$step <= $pad_half} {incr step [dbu $pad_feed_step]} {
      lappend points {*}[strap_points $net M9 [expr {$x - $pad_half}] [expr {$x + $pad_half}] \
        [expr {$y + $step}] [expr {$y + $step}]]
    }
    set straps [llength [lsort -unique [lmap point $points {lindex $point 0}]]]
    if {$straps < 2} {
      error "floorplan: the bump at [microns $x] [microns $y] covers $straps $net straps on M9"
    }
    foreach point $points {
      dict lappend sources $net "\[\"M9\", [microns [lindex $point 0]], [microns [lindex $point 1]]\]"
    }
  }
}
close $bumps
set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $toml

# A slice's own IR check is fed where the top's M7 straps cross its M6 straps. The points are the
# same in all four slices and are written in the slice's coordinates.
set reference [lindex $slices 0]
lassign [$reference getLocation] origin_x origin_y
set toml [open $::env(RESULTS_DIR)/slice_power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set m6_straps {}
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set crossings {}
  foreach strap [strap_points $net M7 $origin_x [expr {$origin_x + $slice_width}] $origin_y $origin_y] {
    set x [expr {[lindex $strap 0] - $origin_x}]
    foreach box $m6_straps {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high} {
        lappend crossings "\[\"M6\", [microns $x], [microns [expr {($y_low + $y_high) / 2}]]\]"
      }
    }
  }
  if {![llength $crossings]} {
    error "floorplan: no M7 strap crosses the slice's $net straps on M6"
  }
  puts $toml "sources.$net = \[[join $crossings {, }]\]"
}
close $toml

# scan flops in place of the plain ones
source [file join [file dirname [info script]] .. scan_swap.tcl]

# checks and summary
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set report [open $::env(REPORTS_DIR)/1_floorplan_summary.txt w]
puts $report "die_um [microns $die_width] [microns $die_height]"
puts $report "west_strip_um [microns $west_strip]"
puts $report "east_strip_um [microns [expr {$die_width - $array_x - $array_width}]]"
puts $report "array_origin_um [microns $array_x] [microns $array_y]"
puts $report "slice_um [microns $slice_width] [microns $slice_height]"
puts $report "channel_um [microns $channel_x] [microns $channel_y]"
puts $report "channel_nets $channel_nets"
puts $report "m7_pitch_um [microns $m7_pitch] straps_per_slice_pitch $m7_straps"
puts $report "bumps [expr {$bump_rows * $bump_columns}] pitch_um $bump_pitch"
foreach inst [concat $slices $windows] {
  lassign [$inst getLocation] x y
  puts $report "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns $x] [microns $y]"
}
close $report

save_stage 1_floorplan
