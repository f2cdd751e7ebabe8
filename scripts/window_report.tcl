source [file join [file dirname [info script]] .. flow rob_top setup.tcl]

set stage $::env(WINDOW_STAGE)
read_stage $stage
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "2_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

set block [ord::get_db_block]
set report [open $::env(WINDOW_REPORT) w]
puts $report "stage $stage"

# window macros in name order, their pin edges and the column each faces
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $window_master} {
    lappend windows $inst
  }
}
set windows [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $windows]
if {[llength $windows] != 4} {
  error "window report: found [llength $windows] window macros, expected 4"
}

# cells in each logic column, the full height of the macros, between the macros of a pair
set columns {}
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $windows]
foreach {first second} $by_x {
  set left [[$first getBBox] xMax]
  set right [[$second getBBox] xMin]
  set bottom [[$first getBBox] yMin]
  set top [[$first getBBox] yMax]
  lappend columns [list $left $bottom $right $top]
}
set column_index 0
foreach column $columns {
  lassign $column left bottom right top
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr cells
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set area [expr {[microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
  puts $report [format "column %d x %.3f-%.3f cells %d cell_area_um2 %.1f column_area_um2 %.1f fill_pct %.1f" \
    $column_index [microns $left] [microns $right] $cells $cell_area $area [expr {100.0 * $cell_area / $area}]]
  incr column_index
}

# distance from each macro signal pin to the farthest cell on its net
foreach inst $windows {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set longest 0
  set total 0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set farthest 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      lassign [$iterm getAvgXY] found pin_xy_x pin_xy_y
      set distance [expr {abs($x - $pin_xy_x) + abs($y - $pin_xy_y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    set longest [expr {max($longest, $farthest)}]
    set total [expr {$total + $farthest}]
    incr nets
  }
  puts $report [format "macro %s nets %d farthest_cell_um %.1f mean_um %.1f" [$inst getName] $nets \
    [microns $longest] [expr {[microns $total] / max($nets, 1)}]]
}

# worst setup slack into and out of the macros at the slow corner
set macro_inputs [get_pins -of_objects [get_cells [lmap inst $windows {$inst getName}]] -filter "direction == input"]
set macro_outputs [get_pins -of_objects [get_cells [lmap inst $windows {$inst getName}]] -filter "direction == output"]
set into [get_property [lindex [find_timing_paths -to $macro_inputs -path_delay max] 0] slack]
set out_of [get_property [lindex [find_timing_paths -from [get_cells [lmap inst $windows {$inst getName}]] -path_delay max] 0] slack]
if {$into eq "" || $out_of eq ""} {
  error "window report: no timed path into or out of the window macros"
}
puts $report [format "setup_into_macros_ps %.1f" $into]
puts $report [format "setup_from_macros_ps %.1f" $out_of]
report_checks -from [get_cells [lmap inst $windows {$inst getName}]] -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(WINDOW_REPORT).from_path
report_checks -to $macro_inputs -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(WINDOW_REPORT).into_path
close $report
