set report_dir $::env(FLAT_REPORTS)
set slack_limit $::env(FLAT_SLACK_LIMIT)
set corner $::env(FLAT_CORNER)
set routed [expr {$::env(FLAT_STAGE) eq "routed"}]
file mkdir $report_dir
file delete $report_dir/flat_paths.txt

# Liberty alone, since with the kit's LEF read the netlist would be linked flat and the slice
# instances lost. Only the kit's dated sets are read, because the fast corner ships a second copy
# of one file.
set platform $::env(PLATFORM_DIR)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# both levels as one netlist
# The slices' Liberty views are not read, so every path inside and across a slice is timed gate by
# gate.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -no_black_boxes rob_top
set slices [get_cells -filter "ref_name == rob_slice" *]
if {[llength $slices] != 4} {
  error "flat timing: found [llength $slices] slice instances, expected 4"
}

# func mode, with 5% OCV on cells and nets whatever the SDC sets
# The macros come with a typical view only, so their own delays take twice the derate, the slices'
# payload macros too, which the top's constraints do not name. Behind the clock trees, port delays
# count from the registers' mean clock arrival, which the constraints look up as they are read, so
# they are read again once the wires are known.
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set ::clock_tree_built $routed
read_constraints

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# port budget reference
# The top's budgets count from the register nearest the mean clock arrival at its own registers,
# as the top is timed with the slices as views. Flat, the slices' registers would join the mean and
# move it by 12 to 23 ps, so the register is found here among the top's own and named to the
# constraints. The same search over every register must land where the constraints' own does.
proc nearest_to_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
      error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set best {}
  set distance {}
  foreach pin $pins arrival $arrivals {
    if {$distance eq "" || abs($arrival - $mean) < $distance} {
      set best $pin
      set distance [expr {abs($arrival - $mean)}]
      set best_arrival $arrival
    }
  }
  return [list $best $best_arrival $mean]
}
if {$routed} {
  set sinks {}
  set own_sinks {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend sinks $pin
    if {![string match u_slice?/* [get_full_name $pin]]} {
      lappend own_sinks $pin
    }
  }
  lassign [nearest_to_mean $sinks] every_pin every_arrival every_mean
  set constraints_pin [lindex [at_mean_arrival clk] end]
  set constraints_arrival [expr {([get_property $constraints_pin arrival_min_rise] + \
    [get_property $constraints_pin arrival_max_rise]) / 2.0}]
  if {abs($constraints_arrival - $every_arrival) > 0.1} {
    error "flat timing: own mean search found [get_full_name $every_pin] at $every_arrival ps, the constraints\
      [get_full_name $constraints_pin] at $constraints_arrival ps"
  }
  lassign [nearest_to_mean $own_sinks] own_pin own_arrival own_mean
  set ::flat_port_reference [get_full_name $own_pin]
  puts [format "port reference %s at %.1f ps, mean of %d top registers %.1f ps, of all %d registers %.1f ps" \
    $::flat_port_reference $own_arrival [llength $own_sinks] $own_mean [llength $sinks] $every_mean]
  read_constraints
}

# A net without parasitics would be timed as a bare pin load and look fast. Only drivers of ideal
# clock nets and of nets whose loads are all off timed paths (unloaded, constant or untimed) may
# lack them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set ideal_clocks [expr {![llength [get_clocks -quiet -filter "is_propagated == true" *]]}]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set missing {}
set excused 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set on_clock [expr {$name in $clock_sources}]
  set timed 0
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set on_clock [expr {$on_clock || [sta::is_clock [lindex $driver 0]]}]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_property $load slack_max] ne "INF"} {
        set timed 1
        break
      }
    }
  } else {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      error "flat timing: cannot find the driver $name named by the annotation report"
    }
    set timed [expr {[get_property [lindex $driver 0] slack_max] ne "INF"}]
  }
  if {$ideal_clocks && $on_clock} {
    incr excused
    continue
  }
  if {$timed} {
    lappend missing $name
  } else {
    incr excused
  }
}
set summary $report_dir/flat_summary.txt
set out [open $summary w]
puts $out "drivers_without_parasitics_on_timed_nets [llength $missing]"
puts $out "drivers_without_parasitics_excused $excused"

# results
puts $out "corner $corner"
puts $out "instances [llength [get_cells -hierarchical *]]"
set failed {}
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $out "worst_${name}_slack_ps [format %.1f $worst]"
  puts $out "${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
  # hold counts only behind the clock trees
  if {$worst < $slack_limit && ($routed || $side eq "max")} {
    lappend failed "worst $name slack [format %.1f $worst] ps is under $slack_limit ps"
  }

  # worst endpoint of the top's own logic and of each slice, to tell where a miss lies
  set worst_by_level {}
  foreach endpoint [sta::endpoints] {
    set slack [get_property $endpoint slack_$side]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set level top
    regexp {^(u_slice[0-3])/} [get_full_name $endpoint] -> level
    if {![dict exists $worst_by_level $level] || $slack < [dict get $worst_by_level $level]} {
      dict set worst_by_level $level $slack
    }
  }
  foreach level [lsort [dict keys $worst_by_level]] {
    puts $out "worst_${name}_slack_${level}_endpoints_ps [format %.1f [dict get $worst_by_level $level]]"
  }
}
puts $out "limit_ps $slack_limit"
close $out
set in [open $summary]
puts [read $in]
close $in
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    >> $report_dir/flat_paths.txt
  report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -format end >> $report_dir/flat_paths.txt
}

# Earliest data arrival at each input of each slice, against the mean clock arrival at that slice's
# own registers, which is where the slice's constraints count their input delays from
# (constraints/rob_slice.sdc, inputs). The slice's minimum input delays are drawn from this table.
if {$routed} {
  set out [open $report_dir/slice_inputs.txt w]
  puts $out "# slice port earliest_arrival_ps slice_mean_clock_ps earliest_minus_mean_ps (corner $corner)"
  foreach slice $slices {
    set name [get_full_name $slice]
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      if {[string match $name/* [get_full_name $pin]] && \
          ![string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      }
    }
    if {![llength $arrivals]} {
      error "flat timing: no registers found in $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin [get_pins $name/* -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} {
        continue
      }
      set earliest {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && abs($arrival) < 1e6} {
          if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
          }
        }
      }
      if {$earliest eq ""} {
        puts $out "$name $port none [format %.1f $mean] none"
      } else {
        puts $out [format "%s %s %.1f %.1f %.1f" $name $port $earliest $mean [expr {$earliest - $mean}]]
      }
    }
  }
  close $out
}

if {[llength $missing]} {
  error "flat timing: drivers without parasitics on timed nets: [lrange $missing 0 9]"
}
if {[llength $failed]} {
  error "flat timing at the $corner corner: [join $failed {, }]"
}
