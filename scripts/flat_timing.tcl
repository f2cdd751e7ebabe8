set platform $::env(PLATFORM_DIR)
set report_dir $::env(FLAT_REPORTS)
set slack_limit $::env(FLAT_SLACK_LIMIT)
file mkdir $report_dir

# slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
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
read_sdc $::env(TOP_SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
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
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts $out "instances [llength [get_cells -hierarchical *]]"
puts $out "worst_setup_slack_ps [format %.1f [sta::time_sta_ui $worst]]"
puts $out "setup_tns_ps [format %.1f [sta::time_sta_ui $total]]"

# worst endpoint of the top's own logic and of each slice, to tell where a miss lies
set worst_by_level {}
foreach endpoint [sta::endpoints] {
  set slack [get_property $endpoint slack_max]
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
  puts $out "worst_setup_slack_${level}_endpoints_ps [format %.1f [dict get $worst_by_level $level]]"
}
puts $out "limit_ps $slack_limit"
close $out
set in [open $summary]
puts [read $in]
close $in
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/flat_paths.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end >> $report_dir/flat_paths.txt

if {[llength $missing]} {
  error "flat timing: drivers without parasitics on timed nets: [lrange $missing 0 9]"
}
if {[sta::time_sta_ui $worst] < $slack_limit} {
  error "flat timing: worst setup slack [format %.1f [sta::time_sta_ui $worst]] ps is under $slack_limit ps"
}
