source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The tool's own cures of crosstalk stay off (tools/pnr_top_hooks.tcl): sign-off judges slew by the
# Liberty and SDC limits alone.
crosstalk_cures_off

# The channel between the two rows of slices is the only way across the array on the horizontal
# layers. Cells that the placer puts there take its tracks at the mouth of the east strip: in a trial
# of this flow, merge registers in the channel left 13 to 35 gcell edges over capacity there after
# global routing. A soft blockage keeps the global placement out of it and leaves it to the
# repeaters that the repairs put in later.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master_name} {
    lappend slice_boxes [$inst getBBox]
  }
}
set row_tops {}
set row_bottoms {}
foreach box $slice_boxes {
  lappend row_tops [$box yMax]
  lappend row_bottoms [$box yMin]
}
set channel_low [tcl::mathfunc::min {*}[lmap top $row_tops {expr {$top < [tcl::mathfunc::max {*}$row_bottoms] ? $top : [continue]}}]]
set channel_high [tcl::mathfunc::max {*}$row_bottoms]
set array_west [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set array_east [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set channel_blockage [odb::dbBlockage_create $block $array_west $channel_low $array_east $channel_high]
$channel_blockage setSoft
puts "row channel: soft placement blockage [microns $array_west] [microns $channel_low] [microns $array_east] [microns $channel_high] um"

# a first placement by wire length gives the scan order
global_placement -density $place_density -random_seed $place_seed
# spare groups, fixed on their pattern before the scan order is drawn, so that their flops join the chains
insert_spares
source [file join [file dirname [info script]] scan.tcl]

# timing-driven placement of the stitched netlist at the slow corner against the slices' views
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# a buffer at every port
buffer_ports

# Tie cells shared by nearby pins. Synthesis leaves one tie cell for all the slices' unused inputs,
# and the repair gives each tied pin of a block a driver of its own: a buffer behind the tie cell,
# 1,296 in release 1.0, and still 970 behind 327 shared ties of four pins in a trial. The shared tie
# nets are therefore kept as they are.
proc share_tie_cells {fanout span} {
  set block [ord::get_db_block]
  set added 0
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [$box xCenter]
          set y [$box yCenter]
        }
        lappend loads [list $iterm $x $y]
      }
    }
    # along the pins: by x in steps of the span, then by y
    set step [dbu $span]
    set loads [lsort -integer -index 2 $loads]
    set loads [lsort -integer -command [list apply {{step a b} {expr {[lindex $a 1] / $step - [lindex $b 1] / $step}}} $step] $loads]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] == $fanout || ([llength $group]
          && (abs([lindex $load 1] - [lindex $group 0 1]) > $step || abs([lindex $load 2] - [lindex $group 0 2]) > $step))} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      set name "tie_share[incr added]"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $tie_net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      # The repair gives each tied pin of a block a driver of its own unless the net is kept.
      $tie_net setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "tie cells: $removed replaced by $added, each with up to $fanout pins within $span um"
}
share_tie_cells $tie_fanout $tie_span

# buffer trees for scan_en and long nets, then setup repair and legal sites
set_max_fanout $scan_enable_fanout [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
report_cell_usage > $::env(REPORTS_DIR)/2_place_cells.rpt

# utilization of the rows and the share of SLVT cells, taps left out
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set summary [open $::env(REPORTS_DIR)/2_place_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [standard_cell_area]]"
puts $summary "row_area_um2 [format %.1f $row_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * [standard_cell_area] / $row_area}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]"
puts $summary "worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $summary

# netlist without taps and the placement's parasitics, for flat timing
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/2_place_flat.v
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/2_place.spef

# congestion estimate
file delete $::env(REPORTS_DIR)/2_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/2_place_congestion.rpt
report_congestion $::env(REPORTS_DIR)/2_place_congestion.rpt

save_stage 2_place
