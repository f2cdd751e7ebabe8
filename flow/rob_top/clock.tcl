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
# A leaf takes one macro at most: with two on one leaf, the registers there reached 61.9 ps of
# clock slew at the typical corner, over sign-off's 60 ps.
set taken {}
foreach inst $windows {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net leaf_found leaf_x leaf_y
    if {[lsearch -exact $taken $net] >= 0} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  lappend taken [lindex $nearest 0]
  $pin connect [lindex $nearest 0]
  puts "clock: [$inst getName] on [[lindex $nearest 0] getName], [format %.1f [microns [lindex $nearest 1]]] um from its pin"
}

# Each slice's clock pin delayed to the latest of the four
# The tree builder counts the slices by the insertion delay of their views and may leave one early
# within its skew bound. In a trial of this flow without this step, u_slice3's pin came 31 ps
# before u_slice0's at the slow corner and 15 ps at the fast one: the arrival paths that reach u_slice3
# through u_slice2's pass-through had 2.6 ps of setup slack, its commit outputs 151 ps, and its
# outputs into the merge took some 580 hold cells. Buffers of the tree's own cell go in front of a
# pin, one at a time, while each brings its arrival at the slow corner nearer to the latest.
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc slice_clock_arrivals {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master_name} {
      dict set arrivals [$inst getName] [pin_clock_arrival [$inst getName]/clk $corner]
    }
  }
  return $arrivals
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [slice_clock_arrivals slow]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {slice arrival} $arrivals {
  set added 0
  while {$added < $register_clock_delay_limit} {
    set pin [$block findITerm $slice/clk]
    set box [$pin getBBox]
    set buffer [insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins $slice/clk] \
      -buffer_cell $register_clock_delay_cell -location [list [expr {[microns [$box xMin]] - 2.0}] [microns [$box yCenter]]] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay]
    estimate_parasitics -placement
    set before $arrival
    set arrival [pin_clock_arrival $slice/clk slow]
    if {$arrival <= $before} {
      error "clock: a buffer in front of $slice/clk made it no later"
    }
    # a buffer that leaves the pin further from the latest than it was goes again
    if {abs($latest - $arrival) >= abs($latest - $before)} {
      set name [get_full_name $buffer]
      if {![string match slice_clock_delay* $name]} {
        error "clock: the new buffer in front of $slice/clk is named '$name'"
      }
      remove_buffers $name
      estimate_parasitics -placement
      set arrival [pin_clock_arrival $slice/clk slow]
      break
    }
    incr added
  }
  puts "clock: $added delay buffers in front of $slice/clk, [format %.1f [expr {$latest - $arrival}]] ps before the latest slice at the slow corner"
}
dict for {slice arrival} [slice_clock_arrivals fast] {
  puts "clock: $slice/clk at [format %.1f $arrival] ps at the fast corner"
}
foreach corner {slow fast} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match u_ingress.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend arrivals [pin_clock_arrival [$inst getName]/CLK $corner]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [mean_clock_arrival clk $corner]
  puts [format "clock: ingress registers from %.1f to %.1f ps against the mean of %.1f ps at the %s corner" \
    [lindex $arrivals 0] [lindex $arrivals end] $mean $corner]
}

# scan chains in the order of the tree's leaves, and estimates for the links as they now run
set leaf_chains $scan_chains
source [file join [file dirname [info script]] .. scan_leaves.tcl]
estimate_parasitics -placement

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

# delay cells for hold from here on
unset_dont_use [get_lib_cells $hold_cells]

# hold on the ingress inputs waits for the routed extraction
hold_inputs_until_extraction

# setup and hold at both corners, in one call
# Repaired apart, the setup changes that cost hold slack were undone, and the arrival buses of the
# east slices stayed 90 ps short.
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree 3_cts
report_stage 3_cts
save_stage 3_cts
