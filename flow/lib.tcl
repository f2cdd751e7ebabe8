proc read_kit {corner macros} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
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

proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "$stage: worst setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

# the router writes the report only where it leaves congestion
proc report_congestion {report} {
  set edges 0
  set overflow 0
  if {![file exists $report]} {
    puts "congestion: 0 gcell edges over capacity, no congestion report written"
    return
  }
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
