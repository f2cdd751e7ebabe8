# Setup, clock-to-output and pass-through delay of every port, as a block's own Liberty states
# them: from the clock pin without the driving cell in front of it, and without uncertainty. The
# top is timed flat by scripts/flat_timing.tcl, the slice alone from its routed database.
set level $::env(HANDOFF_LEVEL)
if {$level eq "rob_top"} {
  source [file join [file dirname [info script]] flat_timing.tcl]
  set source_note "the flat timing of scripts/flat_timing.tcl"
} elseif {$level eq "rob_slice"} {
  source [file join [file dirname [info script]] .. flow lib.tcl]
  set corner $::env(HANDOFF_CORNER)
  read_kit [dict get {slow SS fast FF typical TT} $corner] fakeram7_64x256
  read_db $::env(SLICE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_SPEF)
  read_sdc $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
  set source_note "the slice's routed database with $::env(SLICE_SDC)"
} else {
  error "handoff ports: unknown level $level"
}

# path times come in seconds
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc through_macro {path} {
  foreach pin [$path pins] {
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance] && [string match fakeram7_* [get_property $instance ref_name]]} {
      return yes
    }
  }
  return no
}

proc transition {edge} {
  return [dict get {rise rise fall fall ^ rise v fall} $edge]
}

proc net_load {port} {
  return [format %.3f [get_property [get_nets -of_objects $port] capacitance]]
}

# clock pins
# A hold path's capture clock is late and a setup path's is early, so each gives the driving
# cell's delay at the clock pin on its own side.
set pin_late {}
foreach end [find_timing_paths -path_delay min -group_path_count 1 -to [all_registers -data_pins]] {
  dict set pin_late [get_name [$end target_clk]] [[[$end target_clk_path] start_path] arrival]
}
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $pin_late $name]} {
    error "handoff ports: no hold path gives the clock pin arrival of $name"
  }
  dict set launch_edge $name [lindex [$clock waveform] 0]
  set slew [format %.3f [get_property [get_ports $name] slew_max_rise]]
  lappend rows [list clock $name $name rise [ps [dict get $pin_late $name]] $slew $slew - no]
}

# inputs: data delay to the register and its setup, less the capture clock's delay from the pin,
# and the delay to each output reached within the cycle
set inputs [all_inputs -no_clocks]
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set slew [format %.3f [get_property $port slew_max_$rf]]
    set setup {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set data_start [[$end path] start_path]
      if {[get_full_name [$data_start pin]] ne $name} {
        error "handoff ports: a path from $name starts at [get_full_name [$data_start pin]]"
      }
      set endpoint [$end pin]
      if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
        set delay [expr {[$end data_arrival_time] - [$data_start arrival]}]
        lappend rows [list combinational [get_full_name $endpoint] $name [transition [$end end_transition]] [ps $delay] \
          $slew [net_load $endpoint] [ps [$end slack]] [through_macro [$end path]]]
        continue
      }
      set clock [get_name [$end target_clk]]
      set capture_pin [[$end target_clk_path] start_path]
      if {[get_full_name [$capture_pin pin]] ne $clock} {
        error "handoff ports: the capture clock of $name does not start at the pin $clock"
      }
      set figure [expr {[$end data_arrival_time] - [$data_start arrival] + [$end margin] \
        - ([$end target_clk_delay] - [$capture_pin arrival]) - [$end check_crpr]}]
      if {![dict exists $setup $clock] || $figure > [lindex [dict get $setup $clock] 0]} {
        dict set setup $clock [list $figure [$end slack] [through_macro [$end path]]]
      }
    }
    dict for {clock worst} $setup {
      lassign $worst figure slack macro
      lappend rows [list setup $name $clock $rf [ps $figure] \
        [format %.3f [get_property [get_ports $clock] slew_max_rise]] $slew [ps $slack] $macro]
    }
  }
}

# outputs: arrival at the port from the launch edge at the clock pin
# Paths from input ports are pass-throughs, taken above, so the worst path from a register is
# looked for among the worst few to the port.
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 20] {
        if {[llength [get_ports -quiet [get_full_name [[[$end path] start_path] pin]]]]} {
          continue
        }
        set figure [expr {[$end data_arrival_time] - [dict get $launch_edge $clock_name] - [dict get $pin_late $clock_name]}]
        lappend rows [list clock_to_output $name $clock_name $rf [ps $figure] \
          [format %.3f [get_property [get_ports $clock_name] slew_max_rise]] [net_load $port] [ps [$end slack]] \
          [through_macro [$end path]]]
        break
      }
    }
  }
}

# ports that no path reaches, which need no arc
foreach port [concat $inputs [all_outputs]] {
  if {[get_property $port slack_max] eq "INF"} {
    lappend rows [list untimed [get_full_name $port] - - - - - - no]
  }
}

set out [open $::env(HANDOFF_PORTS) w]
puts $out "# generated by scripts/handoff_ports.tcl from $source_note at the $corner corner"
puts $out [join {kind pin related transition figure_ps related_slew_ps pin_slew_ps_or_load_ff slack_ps through_macro} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "handoff ports: [llength $rows] rows written to $::env(HANDOFF_PORTS)"
