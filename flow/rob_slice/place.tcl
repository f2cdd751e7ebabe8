source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# a first placement by wire length gives the scan order
global_placement -density $place_density -random_seed $place_seed
# spare groups, fixed on their pattern before the scan order is drawn, so that their flops join the chains
insert_spares
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# timing-driven placement of the stitched netlist
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# a buffer at every port
# In the assembled block a port's net runs on through the channel into the next slice or the top.
# Without a buffer at the edge, the driver or load inside can sit far from the pin, and the joined
# net then breaks the slew limit that the slice alone meets (the top's first sign-off: 26 pins over
# 320 ps, all on nets crossing a channel). The outputs get a stronger buffer than the default, since
# their nets go on through the channel or the top.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R
# scan_en keeps its own port net, so that the fanout limit below gives it a tree
set scan_en_loads [get_cells -of_objects [get_nets -of_objects [get_ports scan_en]]]
if {[llength $scan_en_loads] != 1} {
  error "place: scan_en drives [llength $scan_en_loads] cells after buffer_ports, expected its one port buffer"
}
remove_buffers [get_full_name $scan_en_loads]

# a repeater on every long net to an output pin
# The resizer leaves the slew limit of the outputs unrepaired where the driver is a fixed
# pass-through buffer at the far edge, and those nets reached 300 ps at the pin. The repeater goes
# four fifths of the way to the pin, which keeps it clear of the compare logic in the middle.
set repeated 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_x [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
  set driver_y [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2}]
  set pin_x [[$bterm getBBox] xCenter]
  set pin_y [[$bterm getBBox] yCenter]
  set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  if {$length < [dbu $repeater_length]} {
    continue
  }
  set fixed_driver [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  insert_buffer -net [$net getName] -buffer_cell $pass_buffer \
    -location [list [microns [expr {$driver_x + round(0.8 * ($pin_x - $driver_x))}]] \
      [microns [expr {$driver_y + round(0.8 * ($pin_y - $driver_y))}]]] \
    -buffer_name repeater -net_name repeater_net
  $driver setDoNotTouch $fixed_driver
  incr repeated
}
puts "repeaters: $repeated output nets longer than $repeater_length um"

# buffer trees for scan_en and long nets, then legal sites
set_max_fanout $scan_enable_fanout [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place

# congestion estimate
file delete $::env(REPORTS_DIR)/2_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/2_place_congestion.rpt
report_congestion $::env(REPORTS_DIR)/2_place_congestion.rpt
save_stage 2_place
