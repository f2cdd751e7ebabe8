source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# a first placement by wire length gives the scan order
global_placement -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] scan.tcl]

# timing-driven placement of the stitched netlist at the slow corner against the slices' views
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# a buffer at every port
buffer_ports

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
