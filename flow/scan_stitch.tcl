set block [ord::get_db_block]
set db [ord::get_db]

# scan flops and their clock roots
set scan_masters {}
foreach {plain scan} $scan_cells {
  lappend scan_masters $scan
}

proc clock_root {iterm} {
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
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return {}
}

# the clock gate that a flop hangs on, or the clock port for an ungated one
proc clock_domain {iterm} {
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
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return [expr {$driver eq "" ? {} : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# buffers and tie cells that drove the scan outputs before stitching
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] && ![string match {TIE*} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter] [clock_domain [$inst findITerm CLK]]]
  dict incr roots [clock_root [$inst findITerm CLK]]
}
if {[dict size $roots] != 1 || [dict keys $roots] eq ""} {
  error "scan flops hang on more than one clock or on none: $roots"
}

# chains in horizontal strips of equal length, each out along its lower half and back along its upper half
# Within each tile of the strip the chain takes one clock gate's flops after the other. A link from one
# gated branch to another meets up to 40 ps of skew at the fast corner, and nearly every link that
# missed hold by the margin did so, while links within a branch kept their hold.
set bin [dbu 3.0]
set tile [dbu $scan_tile]
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y domain
      set column [expr {$direction * ($x / $bin)}]
      set rise [expr {($x / $bin) % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $column $rise [expr {$direction * ($x / $tile)}] $domain]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -index 4 $keyed]
    foreach flop [lsort -integer -index 3 $keyed] {
      lappend order [lindex $flop 0]
    }
  }

  # scan_in to the first flop, each QN to the next SI, the last QN to scan_out through a buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach inst $order {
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
  remove_dangling $old_net
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  set last [lindex $order end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
