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
# The timing-driven placement rebuffers scan_en too, with buffers and pairs of inverters (55 buffers
# and 8 inverters with the spare cells in), and the worst path of the stage then ran through two
# such trees. Every buffer and inverter of the tree goes, each sink returns to the port net, and the
# fanout repair below builds one tree. The dont_touch pass-through buffer of scan_en_fwd is a sink.
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set tree_cells {}
set sinks {}
set front [list [list $port_net 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master kind] && ![$inst isDoNotTouch]} {
        lappend tree_cells $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      } else {
        if {$parity} {
          error "place: [$inst getName] takes scan_en inverted"
        }
        lappend sinks $iterm
      }
    }
  }
  set front $next
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $port_net
  $inst setDoNotTouch $fixed
}
foreach inst $tree_cells {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
if {![llength $tree_cells]} {
  error "place: scan_en meets no buffer after buffer_ports"
}
set scan_en_passes {}
foreach iterm $sinks {
  if {[[$iterm getInst] isDoNotTouch]} {
    lappend scan_en_passes [$iterm getInst]
  }
}
puts "scan_en: [llength $tree_cells] buffers and inverters removed, [llength $sinks] sinks on the port net"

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

# the pass-through of scan_en back at the root of the new tree, which the fanout repair may have put
# three levels down, past the pass-through's quarter period
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach inst $scan_en_passes {
  set input [$inst findITerm A]
  if {[$input getNet] ne $port_net} {
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $port_net
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place

# congestion estimate
file delete $::env(REPORTS_DIR)/2_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/2_place_congestion.rpt
report_congestion $::env(REPORTS_DIR)/2_place_congestion.rpt
save_stage 2_place
