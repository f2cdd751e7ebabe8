source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The width follows from the cell area at the starting utilization, scan flops in, and from the two
# macros with their halos in the south corners. The height is set by the pins.
set cell_area [standard_cell_area]
set db [ord::get_db]
foreach {plain scan} $scan_cells {
  set plain_lef [$db findMaster $plain]
  set scan_lef [$db findMaster $scan]
  set growth($plain) [expr {[microns [$scan_lef getWidth]] * [microns [$scan_lef getHeight]]
                            - [microns [$plain_lef getWidth]] * [microns [$plain_lef getHeight]]}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists growth($master)]} {
    set cell_area [expr {$cell_area + $growth($master)}]
  }
}
set macro_lef [$db findMaster $macro_master]
lassign $macro_halo halo_x halo_y
set macro_width [microns [$macro_lef getWidth]]
set macro_height [microns [$macro_lef getHeight]]
set halo_area [expr {2 * ($macro_width + $halo_x) * ($macro_height + $halo_y)}]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [snap [expr {($cell_area * 100 / $utilization_target + $halo_area) / $core_height + 2 * $core_margin}] $track_grid 0 up]
puts [format "outline: %.1f um2 of cells with scan flops, %.1f um2 of macros and halos, die %.3f x %.3f um" \
  $cell_area $halo_area $die_width $die_height]

# die and rows
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# payload macros in the south corners, pin edges facing each other across the channel
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set pins [odb::Rect]
  $pins mergeInit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $pins merge [$iterm getBBox]
    }
  }
  set sides [dict create \
    west [expr {[$pins xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pins xMax]}] \
    south [expr {[$pins yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pins yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
}

set macros {}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
  lappend macros [get_full_name $cell]
}
set macros [lsort $macros]
if {[llength $macros] != 2} {
  error "expected two $macro_master, found [llength $macros]"
}

set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridY] m4_first m4_second
set m4_pitch [expr {$m4_second - $m4_first}]

foreach name $macros x [list $core_lx [expr {$core_ux - $macro_width}]] orientation $macro_orientations side {east west} {
  place_macro -macro_name $name -location [list $x $core_ly] -orientation $orientation -exact
  set inst [$block findInst $name]
  if {[macro_pin_side $inst] ne $side} {
    error "$name in $orientation has its pins on the [macro_pin_side $inst] edge, not $side"
  }

  # The pins are M4 stubs at 48 nm pitch, reached only along M4, so each must sit on an M4 track.
  set pin_y [[[$inst findITerm {rd_out[0]}] getBBox] yCenter]
  set rise [expr {($m4_first - $pin_y) % $m4_pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $rise}]
  $inst setPlacementStatus FIRM
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M2 rails over the M1 rails, as in the kit's own grid. A via stack straight from M1 to M5 ends in
# short M2 pads, and the router's vias beside them broke the corner spacing of V1 (V1.S.3).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' M4 supply stripes run east to west like the M6 straps, so M5 straps join them. The
# grid ends 1 um short of the rows, so that the core straps still reach the rails next to the macro.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells $macro_master -halo {1 1 1 1}
add_pdn_stripe -grid payload -layer M5 {*}$m5_strap
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# compare logic between the entries, the arrival queue and the decisions
# The cells are grouped without a region, so that the check finds them in the DEF. A fence kept them
# apart from the entry registers that feed them and cost 75 to 145 ps of setup slack.
foreach register [all_registers -cells -edge_triggered] {
  set is_register([[sta::sta_to_db_inst $register] getName]) 1
}

proc matching_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::is_register([$inst getName])]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $patterns"
  }
  return $found
}

proc logic_cone {registers direction} {
  set from [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  set to [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set cone [dict create]
  set front $registers
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne $from || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set name [$cell getName]
          if {[$other getIoType] ne $to || [info exists ::is_register($name)] || [dict exists $cone $name]
              || ![[$cell getMaster] isCore]} {
            continue
          }
          dict set cone $name $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cone
}

set from_entries [logic_cone [matching_registers $compare_entry_registers] forward]
set from_arrival [logic_cone [matching_registers $compare_arrival_registers] forward]
set to_decision [logic_cone [matching_registers $compare_decision_registers] backward]
set compare_cells {}
set compare_area 0
dict for {name inst} $from_entries {
  if {[dict exists $from_arrival $name] && [dict exists $to_decision $name] && ![$inst isFixed]} {
    lappend compare_cells $inst
    set master [$inst getMaster]
    set compare_area [expr {$compare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set group [odb::dbGroup_create $block compare]
foreach inst $compare_cells {
  $group addInst $inst
}
puts [format "compare logic: %d cells, %.1f um2" [llength $compare_cells] $compare_area]

# pin plan
proc pin_partner {port} {
  foreach {pattern partner} $::pin_partners {
    if {[regexp $pattern $port]} {
      if {$partner eq "-"} {
        return [list west {}]
      }
      if {$partner eq ""} {
        return [list east {}]
      }
      return [list east [regsub $pattern $port $partner]]
    }
  }
  return [list west {}]
}

set partner_of [dict create]
foreach port [port_bits *] {
  lassign [pin_partner $port] side partner
  if {$side eq "east"} {
    if {$partner ne ""} {
      if {[llength [get_ports -quiet $partner]] != 1} {
        error "$port meets $partner across the channel, which is not a port"
      }
      dict set partner_of $partner $port
    }
  }
}

# arrival band from the south edge up: data over the macros, then control, scan and the header
proc band_item {port} {
  return [list $port [expr {[dict exists $::partner_of $port] ? [dict get $::partner_of $port] : {}}]]
}

set arrival {}
foreach port [concat [port_bits arr_data*] [port_bits {arr_valid* arr_first arr_last arr_credited arr_opcode*}] \
                [port_bits {rst_n test_mode scan_en bist_start}] [port_bits scan_in*] [port_bits scan_out*] \
                [port_bits {arr_edge* arr_mask* arr_line* arr_pred_valid {arr_pred\[*} arr_seq* arr_origin*}]] {
  lappend arrival [band_item $port]
}

# commit band above it: clock, returns and header first, data at the north edge
set commit {}
foreach port [concat clk [port_bits {ret_*}] [port_bits cmt_credit_fwd*]] {
  if {[lindex [pin_partner $port] 0] eq "west"} {
    lappend commit [band_item $port]
  }
}
foreach port [concat [port_bits {cmt_fwd_in_valid cmt_fwd_in_first cmt_fwd_in_last cmt_fwd_in_drained}] \
                [port_bits {cmt_fwd_in_origin* cmt_fwd_in_seq* cmt_fwd_in_pred* cmt_fwd_in_line* cmt_fwd_in_mask* cmt_fwd_in_opcode*}] \
                [port_bits cmt_fwd_in_data*]] {
  set own [dict get $partner_of $port]
  lappend commit [list $port $own] [list {} [regsub {^cmt_} $own cmt_fwd_out_]]
}

set planned {}
foreach item [concat $arrival $commit] {
  lappend planned {*}[lsearch -all -inline -not $item {}]
}
set unplanned [lmap port [port_bits *] {expr {$port in $planned ? [continue] : $port}}]
if {[llength $unplanned] > 0} {
  error "ports without a place in the pin plan: $unplanned"
}

# pin tracks, M4 only where no macro stops it and M6 clear of the straps
set blocked [dict create M4 {} M6 {}]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  dict lappend blocked M4 [list [expr {[$box yMin] - [dbu $halo_y]}] [expr {[$box yMax] + [dbu $halo_y]}]]
}
set strap_clearance [dbu 0.064]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        dict lappend blocked M6 [list [expr {[$wire yMin] - $strap_clearance}] [expr {[$wire yMax] + $strap_clearance}]]
      }
    }
  }
}
set low [dbu [expr {$core_ly + $pin_corner_room}]]
set high [dbu [expr {$core_uy - $pin_corner_room}]]
set tracks {}
foreach layer_name $pin_layers {
  foreach y [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY] {
    set clear [expr {$y >= $low && $y <= $high}]
    foreach span [dict get $blocked $layer_name] {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend tracks [list $y $layer_name]
    }
  }
}
set tracks [lsort -integer -index 0 $tracks]

# both edges carry the same slots, spread evenly over the tracks
set pin_track_share [expr {double([llength $arrival] + [llength $commit]) / [llength $tracks]}]
if {$pin_track_share > $pin_track_share_limit} {
  error [format "the pin plan would take %.0f%% of the tracks" [expr {100 * $pin_track_share}]]
}
set slots {}
set index 0
foreach track $tracks {
  if {int(($index + 1) * $pin_track_share) > int($index * $pin_track_share)} {
    lappend slots $track
  }
  incr index
}

foreach item [concat $arrival $commit] slot $slots {
  lassign $slot y layer
  foreach port $item x [list 0 $die_width] {
    if {$port ne ""} {
      place_pin -pin_name $port -layer $layer -location [list $x [microns $y]] -force_to_die_boundary
    }
  }
}
puts [format "pin plan: arrival band %.2f to %.2f um, commit band %.2f to %.2f um, %.0f%% of the free tracks" \
  [microns [lindex $slots 0 0]] [microns [lindex $slots [llength $arrival]-1 0]] \
  [microns [lindex $slots [llength $arrival] 0]] [microns [lindex $slots end 0]] [expr {100 * $pin_track_share}]]

# feedthrough buffers, fixed beside the pin that drives them
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu 0.27]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc buffer_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set chain {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [lreverse $chain]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isCore] || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc place_beside_edge {inst edge y} {
  global rows occupied
  set width [[$inst getMaster] getWidth]
  set row_height [dbu 0.27]
  set row_y [expr {[dbu $::core_ly] + (($y - [dbu $::core_ly]) / $row_height) * $row_height}]
  set pieces [lsort -integer -index 1 [lmap row [dict get $rows $row_y] {
    list $row [[$row getBBox] xMin] [[$row getBBox] xMax]
  }]]
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
  if {$edge eq "east"} {
    set pieces [lreverse $pieces]
  }

  # first free sites from the driving edge inwards, over the row pieces beside the macros
  foreach piece $pieces {
    lassign $piece row low high
    set site [[$row getSite] getWidth]
    if {$edge eq "west"} {
      set x $low
      foreach span $taken {
        if {[lindex $span 1] <= $x || [lindex $span 0] >= $x + $width} {
          continue
        }
        set x [lindex $span 1]
      }
    } else {
      set x [expr {$high - $width}]
      foreach span [lreverse $taken] {
        if {[lindex $span 1] <= $x || [lindex $span 0] >= $x + $width} {
          continue
        }
        set x [expr {$low + (([lindex $span 0] - $width - $low) / $site) * $site}]
      }
    }
    if {$x >= $low && $x + $width <= $high} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend occupied $row_y [list $x [expr {$x + $width}]]
      return
    }
  }
  error "no free site for [$inst getName] in the row at [microns $row_y] um"
}

# A forwarded output that synthesis drives from the slice's own copy of the input (rst_n_fwd from the
# reset tree) gets a buffer of its own from the input port, so that it is placed like the others.
proc shared_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inversions 0
  set shared 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$shared && $inversions % 2 == 0 ? [$bterm getName] : {}}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        set shared 1
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return {}
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach port [port_bits *] {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "OUTPUT" || [set source [shared_source $port]] eq ""} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pass_buffer] "${port}_pass"]
  [$buffer findITerm A] connect [[$block findBTerm $source] getNet]
  [$bterm getNet] rename "${port}_local"
  $bterm disconnect
  set net [odb::dbNet_create $block $port]
  $bterm connect $net
  [$buffer findITerm Y] connect $net
  puts "pass-through: $port now has its own buffer from $source"
}

set feedthroughs 0
foreach port [port_bits *] {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set traced [buffer_chain $port]
  if {$traced eq ""} {
    continue
  }
  lassign $traced source chain
  if {[llength $chain] == 0} {
    error "$port is wired straight to $source, with no buffer for the pass-through"
  }
  set source_pin [[$block findBTerm $source] getBBox]
  set edge [expr {[$source_pin xMin] == 0 ? "west" : "east"}]
  foreach inst $chain {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $pass_buffer]
    }
    place_beside_edge $inst $edge [$source_pin yCenter]
    $inst setDoNotTouch 1
    incr feedthroughs
  }
}
puts "feedthroughs: $feedthroughs buffers fixed beside their input pins"

# scan flops in before the area is counted
source [file join [file dirname [info script]] .. scan_swap.tcl]

set macro_area 0
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set halo_lx [expr {max([microns [$box xMin]] - $halo_x, $core_lx)}]
  set halo_ux [expr {min([microns [$box xMax]] + $halo_x, $core_ux)}]
  set halo_ly [expr {max([microns [$box yMin]] - $halo_y, $core_ly)}]
  set halo_uy [expr {min([microns [$box yMax]] + $halo_y, $core_uy)}]
  set macro_area [expr {$macro_area + ($halo_ux - $halo_lx) * ($halo_uy - $halo_ly)}]
}
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
set cell_area [standard_cell_area]
set utilization [expr {100 * $cell_area / $free_area}]
puts [format "starting utilization: %.1f um2 of cells in %.1f um2 clear of the macros, %.1f%% (aim %s%%)" \
  $cell_area $free_area $utilization $utilization_target]

save_stage 1_floorplan
