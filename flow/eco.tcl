# ECO on a routed level, after flow/<level>/eco.tcl has read its setup: a buffer in front of each
# input that is past its slew limit on the extracted wires, and a delay cell in front of each
# register input short of hold at either corner.
# The repair on extraction can leave a long net that the detailed route took round a crowded
# corner: in the top's third whole sign-off, a 264 um wire from the east strip to the north margin
# gave rebuffer1743/A 409 ps against 320 at SS. Each such input gets a buffer halfway along the
# straight line from its driver, only the new cells move, and only the nets that changed are routed
# again. Any other limit past on extraction stops the stage.
# The stage times the wires as sign-off extracts them (extract_for_timing in flow/lib.tcl).
read_stage 5_route
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

set eco_buffer BUFx4_ASAP7_75t_R
set eco_port_buffer BUFx2_ASAP7_75t_SL
set spef $::env(RESULTS_DIR)/5_eco.spef

proc extracted_timing {spef} {
  extract_for_timing $spef
  read_constraints_after_tree [list read_spef $spef]
}

# rows of the violator report of one kind of limit: pin, limit, value, slack
proc limit_violators {kind} {
  with_output_to_variable text [list report_check_types $kind -violators -digits 2]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: a line of the $kind report is not understood: $line"
    }
  }
  return $rows
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $pin is no pin of an instance"
  }
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Inputs past their slew limit on the extraction, by net. Any other limit past stops the stage.
proc slew_loads {} {
  set slews [limit_violators -max_slew]
  puts "eco: [llength $slews] pins past their slew limit: [join [lmap row $slews {lindex $row 0}] {, }]"
  foreach kind {-max_capacitance -max_fanout} {
    if {[llength [limit_violators $kind]]} {
      error "eco: pins past their $kind limit, which this stage does not mend: [limit_violators $kind]"
    }
  }
  set loads_of {}
  foreach row $slews {
    set pin [lindex $row 0]
    set pin_object [get_pins $pin]
    if {[get_property $pin_object direction] ne "input"} {
      error "eco: $pin, past its slew limit, is no input"
    }
    set net [get_full_name [get_nets -of_objects $pin_object]]
    dict lappend loads_of $net $pin
  }
  return $loads_of
}

# Register inputs whose hold falls short of the margin at either corner get one delay cell each, in
# front of the pin, of the delay that they lack (hold_delay_cells in flow/lib.tcl).
# The hold repair on extraction can leave an end just under its margin, and the ECO's own routing
# moves the clock arrivals a little: in the top of release 1.1.1, after the first round's cells went
# in, the flow read cm_ready to u_merge.out_beat[23] at 4.76 ps and flat timing at 4.87 ps at the
# fast corner. Scan inputs get no allowance beyond the margin: the 7.6 ps by which release 1.1.1's
# sign-off read cross-gate scan links worse than the flow came from the extraction, which the flow
# now shares with sign-off (runs/extraction.rst).
# Paths from input ports are held to the margin plus the shift of the input delays' reference
# register (input_reference_shifts in flow/lib.tcl). Every end is held 0.1 ps past the margin besides:
# on the same extraction, the flow's timer and sign-off's still differ by that much where the clock
# port's driver is modelled (u_queue.input_data[349] in the first layout of release 1.2's slice, 0.06
# ps beyond the reference shift).
# A cell goes in only where the input's setup slack keeps eco_setup_margin beyond the cell's slow
# delay; an input short of that, or a port short of hold, stops the stage. Returns pin and cell
# pairs.
set hold_tolerance 0.1
proc hold_choices {} {
  set shifts [input_reference_shifts clk]
  set lacks {}
  foreach scene {fast slow} {
    set shift [dict get $shifts $scene]
    foreach path [find_timing_paths -path_delay min -scene $scene -endpoint_path_count 3 \
        -group_path_count 10000 -slack_max [expr {$::hold_margin + $::hold_tolerance + $shift}]] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set margin [expr {$::hold_margin + $::hold_tolerance}]
      if {[[get_property $path startpoint] is_top_level_port]} {
        set margin [expr {$margin + $shift}]
      }
      set lack [expr {$margin - [get_property $path slack]}]
      if {$lack <= 0} {
        continue
      }
      if {![llength [get_pins -quiet $endpoint]]} {
        error "eco: port $endpoint has [get_property $path slack] ps of hold at the $scene corner"
      }
      if {![dict exists $lacks $endpoint $scene] || [dict get $lacks $endpoint $scene] < $lack} {
        dict set lacks $endpoint $scene $lack
      }
    }
  }
  set choices {}
  set scan_count 0
  dict for {pin by_scene} $lacks {
    set fast 0
    set slow 0
    dict with by_scene {}
    foreach {cell fast_delay slow_delay} $::hold_delay_cells {
      if {$fast_delay >= $fast && $slow_delay >= $slow} {
        break
      }
    }
    if {$fast_delay < $fast || $slow_delay < $slow} {
      error "eco: $pin lacks $fast ps of hold at the fast corner and $slow ps at the slow one, more\
        than one cell gives"
    }
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup - $slow_delay < $::eco_setup_margin} {
      error "eco: $pin has $setup ps of setup slack, too little for $cell ($slow_delay ps)"
    }
    lappend choices $pin $cell
    if {[string match */SI $pin]} {
      incr scan_count
    }
    puts [format "eco: %s lacks %.1f ps (fast) and %.1f ps (slow) of hold, setup slack %.1f ps: %s" \
      $pin $fast $slow $setup $cell]
  }
  puts "eco: [expr {[llength $choices] / 2}] register inputs short of [expr {$::hold_margin + $::hold_tolerance}] ps of\
    hold, $scan_count of them scan inputs"
  return $choices
}

# Inputs whose net meets logic directly, with the gate pins that it meets: the timing repairs can
# rebuild logic onto a port's net past its port buffer, and sign-off wants a buffer between each
# port and its logic (cm_ready met two rebuilt gates in the first top of release 1.2). Buffers,
# inverters, delay cells and clock pins do not count, as in buffer_input_gates. The port buffer
# goes in only where each gate keeps eco_setup_margin beyond its delay; else the stage stops.
set port_buffer_delay 20
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isCore] || [regexp {^(BUF|INV|HB)} [$master getName]] || [$iterm getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup - $::port_buffer_delay < $::eco_setup_margin} {
        error "eco: [get_full_name $pin] on input [$bterm getName] has $setup ps of setup slack, too little\
          for a port buffer"
      }
      lappend gates [get_full_name $pin]
    }
    if {[llength $gates]} {
      dict set found [$bterm getName] $gates
      puts "eco: input [$bterm getName] meets [join $gates {, }]"
    }
  }
  return $found
}

# Rounds of edits, each on the extraction of the round before, until nothing is left to mend; a
# round's routing can move what the round before settled.
set eco_rounds 3
set block [ord::get_db_block]
set all_new 0
extracted_timing $spef
for {set round 1} {1} {incr round} {
  set loads_of [slew_loads]
  set hold_pins [hold_choices]
  set bare_inputs [unbuffered_inputs]
  if {![dict size $loads_of] && ![llength $hold_pins] && ![dict size $bare_inputs]} {
    break
  }
  if {$round > $eco_rounds} {
    error "eco: after $eco_rounds rounds, [dict size $loads_of] nets past their slew limit,\
      [expr {[llength $hold_pins] / 2}] register inputs short of hold and [dict size $bare_inputs] inputs\
      without a port buffer are left"
  }
  puts "eco: round $round"
  set edited_nets {}
  set new_insts {}
  global_route -start_incremental
  foreach {pin cell} $hold_pins {
    lassign [pin_location $pin] x y
    set inst [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
      -location [list [microns [expr {$x - [dbu 1.0]}]] [microns $y]] -buffer_name hold -net_name hold_net]
    set db_inst [$block findInst [get_full_name $inst]]
    lappend new_insts $db_inst
    foreach iterm [$db_inst getITerms] {
      set db_net [$iterm getNet]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        lappend edited_nets $db_net
      }
    }
    puts "eco: [get_full_name $inst] ($cell) in front of $pin"
  }
  dict for {net loads} $loads_of {
    set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "eco: net $net has [llength $drivers] drivers"
    }
    lassign [pin_location [get_full_name $drivers]] x y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [pin_location $load] lx ly
      set load_x [expr {$load_x + $lx / double([llength $loads])}]
      set load_y [expr {$load_y + $ly / double([llength $loads])}]
    }
    set location [list [microns [expr {int(($x + $load_x) / 2)}]] [microns [expr {int(($y + $load_y) / 2)}]]]
    set inst [insert_buffer -buffer_cell $eco_buffer -load_pins $loads -location $location \
      -buffer_name eco_slew -net_name eco_slew]
    set db_inst [$block findInst [get_full_name $inst]]
    lappend new_insts $db_inst
    foreach iterm [$db_inst getITerms] {
      set db_net [$iterm getNet]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        lappend edited_nets $db_net
      }
    }
    puts "eco: [get_full_name $inst] at $location um drives [join $loads {, }] of $net"
  }
  dict for {port gates} $bare_inputs {
    set load_x 0
    set load_y 0
    foreach gate $gates {
      lassign [pin_location $gate] lx ly
      set load_x [expr {$load_x + $lx / double([llength $gates])}]
      set load_y [expr {$load_y + $ly / double([llength $gates])}]
    }
    set inst [insert_buffer -buffer_cell $eco_port_buffer -load_pins [get_pins $gates] \
      -location [list [microns [expr {int($load_x)}]] [microns [expr {int($load_y)}]]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $inst
    set db_inst [$block findInst [get_full_name $inst]]
    lappend new_insts $db_inst
    foreach iterm [$db_inst getITerms] {
      set db_net [$iterm getNet]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        lappend edited_nets $db_net
      }
    }
    puts "eco: [get_full_name $inst] in front of the gates of input $port"
  }
  incr all_new [llength $new_insts]

  # Only the new cells move: every other cell is locked while they are legalised.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the nets that changed are routed again from nothing
  foreach net [lsort -unique $edited_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  extracted_timing $spef
}

set left [limit_violators -max_slew]
foreach kind {-max_capacitance -max_fanout} {
  lappend left {*}[limit_violators $kind]
}
puts "eco: $all_new cells added"
puts "limit violators: [llength $left]"
foreach row $left {
  puts "  [join $row { }]"
}
puts "router violations: [router_violations $::env(REPORTS_DIR)/5_eco_drc.rpt]"

report_stage 5_eco
save_stage 5_eco
