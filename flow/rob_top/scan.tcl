set block [ord::get_db_block]
set db [ord::get_db]

set scan_masters {}
foreach {plain scan} $scan_cells {
  lappend scan_masters $scan
}

# the cell that last drives a clock pin: a clock gate, or the clock port itself
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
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
    if {$input ne "NULL"} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
    } else {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return {}
}

# Buffers and tie cells that held a scan output low in the netlist are removed once the port is
# driven by its chain. A driver that has other loads stays.
proc remove_tie {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# scan flops by clock, each with its place and the gate it hangs on
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan: flop [$inst getName] is not placed"
  }
  lassign [clock_source [$inst findITerm CLK]] clock gate
  if {![dict exists $scan_chains $clock]} {
    error "scan: flop [$inst getName] hangs on '$clock', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list $inst [$box xCenter] [$box yCenter] $gate]
}

# Order along a serpentine of square tiles, up one column of tiles and down the next. Within a tile
# the flops of one clock gate follow each other, because a link between two gated branches meets
# their skew at the fast corner and mostly costs a hold buffer.
set bin [dbu 3.0]
set tile [dbu $scan_tile]
dict for {clock chains} $scan_chains {
  if {![dict exists $by_clock $clock]} {
    error "scan: no flop hangs on $clock"
  }
  set keyed {}
  foreach flop [dict get $by_clock $clock] {
    lassign $flop inst x y gate
    set column [expr {$x / $tile}]
    set row [expr {$y / $tile}]
    set tile_order [expr {$column * 10000 + ($column % 2 ? 9999 - $row : $row)}]
    set rise [expr {($x / $bin) % 2 ? -$y : $y}]
    lappend keyed [list $inst $tile_order $gate [expr {$x / $bin}] $rise]
  }
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # equal shares, each from scan_in to scan_out through every QN to the next SI
  set per_chain [expr {int(ceil([llength $keyed] / double([llength $chains])))}]
  foreach chain $chains {
    set share [lrange $keyed 0 [expr {$per_chain - 1}]]
    set keyed [lrange $keyed $per_chain end]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $in_port connect $net
    } elseif {[llength [$net getITerms]]} {
      error "scan: scan_in\[$chain\] already drives [llength [$net getITerms]] pins"
    }
    foreach flop $share {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    set old_net [$out_port getNet]
    $out_port disconnect
    remove_tie $old_net
    set last [lindex $share end 0]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $share] flops on $clock from scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
