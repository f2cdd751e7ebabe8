set view $::env(BOUNDARY_VIEW)
set corner $::env(BOUNDARY_CORNER)
set report_dir $::env(BOUNDARY_REPORTS)
if {$view ni {hier flat}} {
  error "boundary timing: unknown view $view"
}
file mkdir $report_dir
set table $report_dir/boundary_${view}_$corner.tsv
set pin_table $report_dir/boundary_${view}_${corner}_pins.tsv
set paths_file $report_dir/boundary_${view}_${corner}_paths.txt
file delete $table $pin_table $paths_file

# kit and macros
set platform $::env(PLATFORM_DIR)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# slices as Liberty views or gate by gate
if {$view eq "hier"} {
  read_liberty $::env(SLICE_LIB)
  read_verilog $::env(TOP_NETLIST)
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
}
link_design -no_black_boxes rob_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == rob_slice" *] { get_full_name $cell }]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "boundary timing: found slice instances {$slices}, expected u_slice0 to u_slice3"
}
set west {u_slice0 u_slice2}
set east {u_slice1 u_slice3}

# constraints and derates as in flat timing
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
read_constraints

# parasitics
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_constraints

# Port delays count from the register nearest the mean clock arrival. The slices' registers are among
# them in the flat view only, so the reference can differ between the views.
set reference [lindex [at_mean_arrival clk] end]
puts [format "port reference %s, mean clock arrival %.1f ps, reference arrival %.1f to %.1f ps" \
  [get_full_name $reference] [mean_clock_arrival clk] [get_property $reference arrival_min_rise] \
  [get_property $reference arrival_max_rise]]

# slice pins by direction and name
proc slice_pins {instances direction patterns} {
  set found {}
  foreach instance $instances {
    set matched 0
    foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == $direction"] {
      set port [lindex [split [get_full_name $pin] /] end]
      set keep 0
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set keep 1
        }
      }
      if {$keep} {
        lappend found $pin
        incr matched
      }
    }
    if {!$matched} {
      error "boundary timing: no $direction pin of $instance matches {$patterns}"
    }
  }
  return $found
}

# Registers inside a slice are the slice cell itself in the hierarchical view and its leaf cells in
# the flat one, so that a path may start or end there in both.
proc inside {instances} {
  set found {}
  foreach instance $instances {
    if {$::view eq "hier"} {
      set cells [get_cells $instance]
    } else {
      set cells [get_cells $instance/*]
    }
    if {![llength $cells]} {
      error "boundary timing: no cells inside $instance"
    }
    lappend found {*}$cells
  }
  return $found
}

set commit_fields {cmt_valid cmt_first cmt_last cmt_drained cmt_data* cmt_origin* cmt_seq* cmt_pred* \
  cmt_pred_valid cmt_line* cmt_mask* cmt_opcode*}

# Path classes across the slice boundary, each a list of path selections. Scan paths start or end at
# the top's ports, so they stand apart from the register to register classes. The top's own port
# paths and the whole design close the list.
set classes [list \
  arrival_in [list \
    [list -through [slice_pins $west input arr_*] -to [inside $west]]] \
  pass_arrival [list \
    [list -through [slice_pins $west output arr_fwd_*]]] \
  pass_commit [list \
    [list -through [slice_pins $east input cmt_fwd_in_*]]] \
  pass_control [list \
    [list -through [slice_pins $west output {rst_n_fwd test_mode_fwd scan_en_fwd bist_start_fwd}]]] \
  commit_out [list \
    [list -through [slice_pins $east output $commit_fields]]] \
  credit_return [list \
    [list -through [slice_pins $slices output {ret_* cmt_credit_fwd*}]] \
    [list -through [slice_pins $slices input {ret_* cmt_credit*}]]] \
  control_reset [list \
    [list -through [slice_pins $west input {rst_n bist_start}] -to [inside $west]]] \
  control_scan [list \
    [list -through [slice_pins $slices input {scan_in* scan_ret*}]] \
    [list -through [slice_pins $slices output {scan_out* scan_fwd*}]]] \
  top_ports [list \
    [list -from [all_inputs -no_clocks]] \
    [list -to [all_outputs]]] \
  whole [list {}]]

# worst path of each class
# The tables are written under a temporary name, so that a session that stops leaves none behind.
set generator "# generated by scripts/boundary_timing.tcl, $view view, $corner corner"
set out [open $table.part w]
puts $out $generator
puts $out "class\tside\tslack_ps\tstartpoint\tendpoint"
foreach {class selections} $classes {
  foreach {side check} {max setup min hold} {
    set worst {}
    foreach selection $selections {
      foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 \
          -sort_by_slack] {
        set slack [get_property $end slack]
        if {$slack eq "INF" || $slack eq ""} {
          continue
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack $end $selection]
        }
      }
    }
    if {![llength $worst]} {
      error "boundary timing: class $class matches no $check path"
    }
    lassign $worst slack end selection
    set endpoint [get_property $end endpoint]
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" $class $check $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]

    set paths [open $paths_file a]
    if {![tell $paths]} {
      puts $paths $generator
    }
    puts $paths "class $class, $check, $view view, $corner corner"
    close $paths
    dict set selection -to $endpoint
    report_checks -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths_file
  }
}
close $out

# worst slack through each boundary pin
# A slice pin is no timing node in the flat view, so an input takes the worst of the cells that it
# feeds inside and an output that of the cell that drives it.
proc worst_slack {pins side} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc format_slack {slack} {
  if {$slack eq "INF"} {
    return INF
  }
  return [format %.1f $slack]
}

set out [open $pin_table.part w]
puts $out $generator
puts $out "pin\tdirection\tsetup_ps\thold_ps"
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[lindex [split $name /] end] eq "clk"} {
      continue
    }
    if {$view eq "hier"} {
      set nodes [list $pin]
    } else {
      set want [dict get {input input output output} $direction]
      set nodes {}
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_full_name $leaf] ne $name && [get_property $leaf direction] eq $want} {
          lappend nodes $leaf
        }
      }
      if {![llength $nodes]} {
        error "boundary timing: no cell on the inside of $name"
      }
    }
    puts $out [join [list $name $direction [format_slack [worst_slack $nodes max]] \
      [format_slack [worst_slack $nodes min]]] \t]
  }
}
close $out

file rename -force $pin_table.part $pin_table
file rename -force $table.part $table
set in [open $table]
puts [read $in]
close $in
