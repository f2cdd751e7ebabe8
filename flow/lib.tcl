# one scene for each corner given (SS, FF or TT), named by its role where there are several
proc read_kit {corners macros} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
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

proc buffer_input_gates {buffer_cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isCore] || [regexp {^(BUF|INV|HB)} [$master getName]] || [$master findMTerm CLK] ne "NULL"} {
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
