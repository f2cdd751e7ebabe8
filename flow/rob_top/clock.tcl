source [file join [file dirname [info script]] setup.tcl]

read_stage 2_place
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The platform prices clock wires at the average of the stack, but the trunks run on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Window macros leave the tree while it is built. The builder would put them on a tree of their
# own with the slices, clocked far ahead of the registers that they talk to.
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $window_master} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "clock: [$inst getName] is clocked by [[$pin getNet] getName], not by clk"
    }
    $pin disconnect
    lappend windows $inst
  }
}

# clock tree
# The slices count by the insertion delay of their views, and the skew bound keeps the port
# registers near the mean arrival at both corners. The clock nets get no non-default rule: with
# double spacing, global routing took the long nets round the slices and the window macros, and
# the registers' arrivals spread by another 40 ps.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none {*}$clock_tree_options

# a clock pin is on an ungated branch when no gate lies between it and the clock port
proc ungated_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# each window macro onto the leaf net of the nearest ungated register
set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$pin getNet] ne "NULL" && [ungated_branch $pin]} {
    lappend leaves [list [$pin getNet] {*}[$pin getAvgXY]]
  }
}
foreach inst $windows {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net leaf_found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  $pin connect [lindex $nearest 0]
  puts "clock: [$inst getName] on [[lindex $nearest 0] getName], [format %.1f [microns [lindex $nearest 1]]] um from its pin"
}

# reg_clk delayed to the mean arrival of clk
# The two clocks leave their ports on the same edge and are timed as one pair, but the clk tree is
# as deep as the slices' own trees make it. Buffers go in at the root of reg_clk one at a time, until
# its registers' mean arrival at the slow corner is within half a buffer of clk's. They are the clk
# tree's own cell, so that the delay scales from corner to corner as that tree's does. Smaller
# buffers left reg_clk 40 ps early at the fast corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_port [$block findBTerm reg_clk]
set root_box [$root_port getBBox]
set root_location [list [microns [$root_box xCenter]] [expr {[microns [$root_box yCenter]] + 2.0}]]
set added 0
set step 0
while {$added < $register_clock_delay_limit} {
  set before [mean_clock_arrival reg_clk slow]
  if {[mean_clock_arrival clk slow] - $before < $step / 2} {
    break
  }
  insert_buffer -net [[$root_port getNet] getName] -buffer_cell $register_clock_delay_cell -location $root_location \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival reg_clk slow] - $before}]
  incr added
}
set gaps {}
foreach corner {slow fast} {
  lappend gaps $corner [format %.1f [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival reg_clk $corner]}]]
}
puts "clock: $added delay buffers at the root of reg_clk, clk's registers later by $gaps ps"

estimate_parasitics -placement
report_clock_tree 3_cts_tree

# port delays from the built tree
read_constraints_after_tree {estimate_parasitics -placement}

# setup and hold at both corners, in one call
# Repaired apart, the setup changes that cost hold slack were undone, and the arrival buses of the
# east slices stayed 90 ps short.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree 3_cts
report_stage 3_cts
save_stage 3_cts
