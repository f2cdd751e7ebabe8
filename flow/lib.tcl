# the folder of the flow's scripts, for the helpers that run in a process of their own
set ::flow_dir [file normalize [file dirname [info script]]]

# spare cells: their insertion, and the check that every stage makes of them
source [file join $::flow_dir spares.tcl]

# every LEF read, in order, so that a second process can read the same library
set ::lef_files {}
proc read_physical {lef} {
  read_lef $lef
  lappend ::lef_files [file normalize $lef]
}

# one scene for each corner given (SS, FF or TT), named by its role where there are several
proc read_kit {corners macros} {
  set platform $::env(PLATFORM_DIR)
  read_physical $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_physical $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_physical $platform/lef/$macro.lef
  }

  set roles {SS slow FF fast TT typical}
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {dict get $roles $corner}]
  }
  foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner [dict get $roles $corner]]
    }
    # the kit's dated sets only, since the fast corner ships a second copy of one file
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty {*}$scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      }
    }
    # the macros have one typical view, which serves every corner
    foreach macro $macros {
      read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_stage {stage} {
  read_db $::env(RESULTS_DIR)/$stage.odb
}

proc save_stage {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog $::env(RESULTS_DIR)/$stage.v
}

proc snap {value pitch {offset 0} {mode nearest}} {
  set steps [expr {($value - $offset) / $pitch}]
  switch $mode {
    down    { set steps [expr {floor($steps + 1e-9)}] }
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$offset + $steps * $pitch}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# signal ports matching glob patterns, in bus order with the lowest bit first
proc port_bits {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# name and handle of each timing scene; some timers list the scenes by name and others as handles
proc timing_scenes {} {
  set found {}
  foreach scene [sta::scenes] {
    if {![string match *_p_Scene $scene]} {
      lappend found $scene [sta::find_scene $scene]
    } else {
      lappend found [$scene name] $scene
    }
  }
  return $found
}

proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report

  foreach {name scene} [timing_scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "$stage $name: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" {*}$figures]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
  }
  puts [format "$stage: %d cells of %.1f um2, taps and fill left out" $cells [standard_cell_area]]
  check_spares $stage
}

# Gcells over capacity, from the router's list. The router writes the list only where it leaves
# overflow, so the make rule takes the total from the router's own table as well.
proc report_congestion {report} {
  if {![file exists $report]} {
    puts "congestion: no gcell list written"
    return
  }
  set edges 0
  set overflow 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $file
  puts "congestion: $edges gcell edges over capacity, $overflow tracks short in all"
}

# Once the tree stands, port delays count from the registers' mean clock arrival, which the
# constraints look up as they are read. They are read over the wire estimates, so that the reference
# register is chosen on real latencies, and the estimates are made again for the loads they set.
proc read_constraints_after_tree {estimate} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  {*}$estimate
  read_sdc $::env(SDC_FILE)
  {*}$estimate
}

proc report_clock_tree {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_clock.rpt w]
  foreach {name scene} [timing_scenes] {
    with_output_to_variable latency [list report_clock_latency -scenes $name]
    with_output_to_variable skew [list report_clock_skew -scenes $name]
    puts $report "$name\n$latency\n$skew"
    if {![regexp {(\S+)\s+(\S+) latency\s+(\S+) skew} $latency -> early late spread]} {
      error "no clock latency in the report of $name"
    }
    puts "$stage $name: clock latency $early to $late ps at the registers, a spread of $spread ps with derates"
  }
  close $report
}

# Register data pins count as gates: with no hold buffer left in front of it, a register on an
# input's net broke sign-off's rule (u_queue.input_data[157] on arr_data[157] in the slice). On the
# held inputs a register gets its delay cell on the extraction instead (held_input_choices).
proc buffer_input_gates {buffer_cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
      continue
    }
    set held 0
    if {[info exists ::held_input_patterns]} {
      foreach pattern $::held_input_patterns {
        if {[string match $pattern [$bterm getName]]} {
          set held 1
        }
      }
    }
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isCore] || [regexp {^(BUF|INV|HB)} [$master getName]] || [$iterm getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getName] eq "CLK" || ($held && [$master findMTerm CLK] ne "NULL")} {
        continue
      }
      lappend gates [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $gates] > 0} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $gates -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
      incr count
    }
  }
  puts "port buffers: $count inputs meet gates"
}

# Parasitics for the timer, extracted as sign-off extracts them: by OpenROAD's extractor, in a
# process of its own on the design written as DEF, with the kit's via resistances on the cut layers
# (flow/extract.tcl). The place-and-route tool's own extraction splits long wires finely, where
# OpenROAD's puts a long segment's coupling capacitance at one of its ends: on release 1.1.1's
# top, the clock net into clkbuf_2_0_0__27348_ took 13.0 ps on the tool's extraction and 19.4 ps on
# sign-off's, which made the capturing clock of a scan link 7.2 ps later there (runs/extraction.rst).
# With this extraction the flow's timer read that link at 5.92 ps of hold, sign-off at 6.01 ps.
proc extract_for_timing {spef} {
  set def [file rootname $spef]_extract.def
  set log [file rootname $spef]_extract.log
  write_def $def
  if {[catch {exec env EXTRACT_LEFS=$::lef_files EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
      PLATFORM_DIR=$::env(PLATFORM_DIR) openroad -no_splash -threads 1 -exit $::flow_dir/extract.tcl \
      > $log 2>@1} message]} {
    error "extraction: $message (log $log)"
  }
  if {![file exists $spef]} {
    error "extraction: no $spef written (log $log)"
  }
  file delete $def
}

# Inputs whose hold is repaired once on the routed extraction (each level names them in
# held_input_patterns): the nets from such an input to its registers are held untouched from the
# clock tree on, and freed after detailed routing. The walk goes on through buffers; with
# held_input_branches 0 only through a buffer that is its net's only load, with 1 through every
# buffer, but never into a net that reaches an output (a pass-through, whose slew the repairs keep).
proc held_input_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $::held_input_patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set waiting [list [$bterm getNet]]
    while {[llength $waiting]} {
      set net [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set reaches_output 0
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set reaches_output 1
        }
      }
      if {$reaches_output} {
        continue
      }
      lappend nets $net
      set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
      if {!$::held_input_branches && [llength $loads] != 1} {
        continue
      }
      foreach load $loads {
        set load_inst [$load getInst]
        if {[regexp {^BUF} [[$load_inst getMaster] getName]]} {
          lappend waiting [[$load_inst findITerm Y] getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc hold_inputs_until_extraction {} {
  set nets [held_input_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "held inputs: [llength $nets] nets held until the routed extraction"
}

proc free_held_inputs {} {
  set nets [held_input_nets]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  puts "held inputs: [llength $nets] nets freed"
}

# Delay cells for hold, with the delay that each gives at the fast and the slow corner (ps): the
# smaller of rise and fall in the kit's RVT Liberty at an input slew of 10 ps and a load of 0.72 fF,
# about a register's data pin and a short wire behind the port buffer. Read at 1.44 fF, HB3xp67 gave
# 33.3 ps where a routed ingress path of the top at 0.67 fF had 31.5, and flat timing then found
# that path at 4.0 ps of hold slack at the fast corner, under the 5 ps margin.
set hold_delay_cells {
  HB1xp67_ASAP7_75t_R 14.8 28.3
  HB2xp67_ASAP7_75t_R 21.7 42.2
  HB3xp67_ASAP7_75t_R 29.4 57.8
  HB4xp67_ASAP7_75t_R 37.8 74.8
}

# For each register input that a held input reaches and that misses the hold margin at either
# corner on the extraction: delay cells that give what it lacks at both corners, the smallest that
# covers what is left, or the largest and then again. A register on the input's own net gets the
# smallest cell even where it meets the margin, since sign-off wants a buffer between a port and any
# logic. Returns pin and cell-list pairs.
proc held_input_choices {margin {shifts {}}} {
  set pins {}
  set on_port {}
  foreach net [held_input_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend pins $pin
        if {[llength [$net getBTerms]]} {
          lappend on_port [get_full_name $pin]
        }
      }
    }
  }
  set lacks {}
  foreach scene {fast slow} {
    set shift [expr {[dict exists $shifts $scene] ? [dict get $shifts $scene] : 0.0}]
    foreach path [find_timing_paths -to $pins -path_delay min -scene $scene -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $pins]}]] {
      dict set lacks [get_full_name [get_property $path endpoint]] $scene \
        [expr {$margin + $shift - [get_property $path slack]}]
    }
  }
  set choices {}
  dict for {pin by_scene} $lacks {
    set fast 0
    set slow 0
    dict with by_scene {}
    if {$fast <= 0 && $slow <= 0} {
      if {[lsearch -exact $on_port $pin] >= 0} {
        lappend choices $pin [list [lindex $::hold_delay_cells 0]]
      }
      continue
    }
    set chosen {}
    while {$fast > 0 || $slow > 0} {
      foreach {cell fast_delay slow_delay} $::hold_delay_cells {
        if {$fast_delay >= $fast && $slow_delay >= $slow} {
          break
        }
      }
      lappend chosen $cell
      set fast [expr {$fast - $fast_delay}]
      set slow [expr {$slow - $slow_delay}]
    }
    lappend choices $pin $chosen
  }
  return $choices
}

# One delay cell chain in front of each register input of held_input_choices, placed 1 um west of
# the pin; returns the count of inputs that got one. The caller legalises and routes.
proc insert_held_input_cells {choices} {
  set counts {}
  foreach {pin cells} $choices {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "held inputs: no pin $pin"
    }
    set box [$iterm getBBox]
    foreach cell $cells {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
        -location [list [expr {[microns [$box xMin]] - 1.0}] [microns [$box yCenter]]] -buffer_name hold -net_name hold_net
      dict incr counts $cell
    }
  }
  puts "held inputs: [llength [dict keys [dict create {*}$choices]]] register inputs got delay cells: $counts"
}

# Input delays count from the register nearest the mean clock arrival. With both corners loaded the
# constraints take the register nearest it at both corners at once (at_mean_arrival), while sign-off,
# one corner a session, takes the nearest at that corner alone, whose clock can come earlier and so
# launch the inputs earlier. On the first layout of release 1.2's slice, sign-off read arr_data[349]
# to u_queue.input_data[349] at 4.89 ps of hold where the flow read 5.0 ps. Returns, for each scene,
# how much later the flow's reference register is clocked than sign-off's (ps, 0 if earlier).
proc input_reference_shifts {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "reference shift: no reference register for $clock"
  }
  set reference [get_full_name [lindex $words $at+1]]
  set head "($clock ^) r "
  set shifts {}
  foreach scene {fast slow} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set found [string first $head $text]
      if {$found >= 0 && [scan [string range $text $found+[string length $head] end] %f:%f early late] == 2} {
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
      }
    }
    if {![dict exists $arrivals $reference]} {
      error "reference shift: no clock arrival at $reference at the $scene corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest {}
    dict for {pin time} $arrivals {
      if {$nearest eq "" || abs($time - $mean) < abs($nearest - $mean)} {
        set nearest $time
      }
    }
    dict set shifts $scene [expr {max(0.0, [dict get $arrivals $reference] - $nearest)}]
  }
  puts [format "reference shift: %s, later than the nearest register to the mean by %.2f ps (fast) and %.2f ps (slow)" \
    $reference [dict get $shifts fast] [dict get $shifts slow]]
  return $shifts
}
