# The scan chains again, once the clock tree stands, in the order of its leaves; leaf_chains gives
# each clock's chains by number, whose ports are scan_in[N] and scan_out[N].
# The first stitching follows the placement before any tree exists. A link between flops
# of two leaf nets meets their skew and the derates of the branches that they do not share, and in
# the layout of release 1.0 the 3,611 such links held all but 6 of the 1,480 hold buffers on scan
# links, against none on 15,786 links within a leaf. Here the flops of each leaf net follow each
# other, leaves in a serpentine of square tiles of scan_tile um, by the middle of their flops.
# A trial that put the later leaf of a tile first saved 124 hold buffers, but its longer links
# loaded the flops' outputs and the clock-tree stage's setup repair fell 41 ps short.
# Chains keep their clocks, ports, count and equal shares; only SI pins and the pins where chains
# end are connected anew. Repair buffers that then drive nothing go.
set block [ord::get_db_block]

# Every flop with a scan input is on a chain: the repairs since the first stitching may have sized
# a scan flop to a master outside the list that the scan swap uses (SDFHx4 at 16 flops in the top).
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm SI] ne "NULL"}]
}

# the clock port that a clock pin hangs on, through the tree's buffers and the clock gates
proc leaf_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc single_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

# the net that a chain starts from: behind the port and its buffers or pairs of inverters, the net
# on which the first SI pin hangs
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan leaves: no SI pin behind $port"
    }
    set net $next
  }
}

# the pin that a chain ends on: walking back from the port through buffers and inverters that
# serve the chain's end alone, the input of the one next to the last flop, or the pin or port at
# which the walk stops. A cell whose output has other loads is functional logic and keeps its
# input: after the repairs, the inverter that gives u_regs.axil_rdata[31] its output stood in
# front of scan_out[23], and moving its input broke the register's read data.
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [single_driver $net]
    if {$driver eq ""} {
      error "scan leaves: nothing drives $port"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $pin
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads != 1 || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $pin
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

# scan flops by clock, with their leaf net and place
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [leaf_clock_port $clock_pin]
  if {![dict exists $leaf_chains $clock]} {
    error "scan leaves: flop [$inst getName] hangs on '$clock', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list $inst [[$clock_pin getNet] getName] [$box xCenter] [$box yCenter]]
}

# heads and tails of every chain, before any pin moves
set heads {}
set tails {}
dict for {clock chains} $leaf_chains {
  foreach chain $chains {
    dict set heads $chain [chain_head "scan_in\[$chain\]"]
    dict set tails $chain [chain_tail "scan_out\[$chain\]"]
  }
}

set bin [dbu 3.0]
set tile [dbu $scan_tile]
set links_across 0
set orphans {}
set chained 0
dict for {clock chains} $leaf_chains {
  # middle of each leaf's flops
  set members [dict create]
  foreach flop [dict get $by_clock $clock] {
    dict lappend members [lindex $flop 1] $flop
  }
  set leaf_keys {}
  dict for {leaf flops} $members {
    set x 0
    set y 0
    foreach flop $flops {
      incr x [lindex $flop 2]
      incr y [lindex $flop 3]
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    set column [expr {$x / $tile}]
    set row [expr {$y / $tile}]
    lappend leaf_keys [list $leaf [expr {$column * 10000 + ($column % 2 ? 9999 - $row : $row)}] $y]
  }
  set leaf_keys [lsort -integer -index 2 $leaf_keys]
  set leaf_keys [lsort -integer -index 1 $leaf_keys]

  # flops leaf by leaf, each leaf in columns of 3 um, up one and down the next
  set ordered {}
  foreach key $leaf_keys {
    set keyed {}
    foreach flop [dict get $members [lindex $key 0]] {
      lassign $flop inst leaf x y
      lappend keyed [list $inst [expr {$x / $bin}] [expr {($x / $bin) % 2 ? -$y : $y}] $leaf]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend ordered {*}$keyed
  }

  set per_chain [expr {int(ceil([llength $ordered] / double([llength $chains])))}]
  foreach chain $chains {
    set share [lrange $ordered 0 [expr {$per_chain - 1}]]
    set ordered [lrange $ordered $per_chain end]
    set net [dict get $heads $chain]
    set previous_leaf {}
    foreach flop $share {
      lassign $flop inst column rise leaf
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        lappend orphans [$si getNet]
        $si disconnect
        $si connect $net
      }
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr links_across
      }
      set previous_leaf $leaf
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    set tail [dict get $tails $chain]
    if {[$tail getNet] ne $net} {
      lappend orphans [$tail getNet]
      $tail disconnect
      $tail connect $net
    }
    incr chained [llength $share]
    puts "scan leaves: chain $chain, [llength $share] flops on $clock"
  }
}
puts "scan leaves: $links_across links between leaves"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "scan leaves: $chained flops on the chains, $scan_flops scan flops in the design"
}
puts "scan leaves: all $scan_flops scan flops on the chains"

# Buffers and inverters that drove SI pins alone now drive nothing: they go, and so do those in
# front of them that then drive nothing.
set swept 0
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend orphans $input_net
  incr swept
}
puts "scan leaves: $swept buffers and inverters without loads removed"
