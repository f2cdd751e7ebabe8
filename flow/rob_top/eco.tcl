source [file join [file dirname [info script]] setup.tcl]

# ECO on the routed top: a buffer in front of each input that is past its slew limit on the
# extracted wires
# The repair on extraction can leave a long net that the detailed route took round a crowded
# corner: in the third whole sign-off, a 264 um wire from the east strip to the north margin gave
# rebuffer1743/A 409 ps against 320 at SS. Each such input gets a buffer halfway along the straight
# line from its driver, only the new cells move, and only the nets that changed are routed again.
# Any other limit past on extraction stops the stage.
read_stage 5_route
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

set eco_buffer BUFx4_ASAP7_75t_R
set spef $::env(RESULTS_DIR)/5_eco.spef

proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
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

extracted_timing $spef
set slews [limit_violators -max_slew]
puts "eco: [llength $slews] pins past their slew limit before the ECO: [join [lmap row $slews {lindex $row 0}] {, }]"
foreach kind {-max_capacitance -max_fanout} {
  if {[llength [limit_violators $kind]]} {
    error "eco: pins past their $kind limit, which this stage does not mend: [limit_violators $kind]"
  }
}

# loads to buffer, by net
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

set block [ord::get_db_block]
set edited_nets {}
set new_insts {}
if {[dict size $loads_of]} {
  global_route -start_incremental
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

  # Only the new buffers move: every other cell is locked while they are legalised.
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
puts "eco: [llength $new_insts] buffers added"
puts "limit violators: [llength $left]"
foreach row $left {
  puts "  [join $row { }]"
}
puts "router violations: [router_violations $::env(REPORTS_DIR)/5_eco_drc.rpt]"

report_stage 5_eco
save_stage 5_eco
