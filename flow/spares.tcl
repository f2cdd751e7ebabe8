# Spare cells: groups of unused gates, a scan flop and tie cells on a regular pattern, for a later
# change on the metal and via layers alone (doc/floorplan.rst and doc/floorplan_top.rst, section
# Spare cells).
#
# A group is one run of abutting cells in one row, named spare_gNNN_KIND_K (KIND from the cell's
# function, K counting within the group). Its tie cell drives the net spare_gNNN_lo, which ties every
# gate input and the flop's data input; the gates' outputs stay unloaded. The flop's clock pin
# hangs on the clock port of the nearest register and its scan enable on scan_en; the scan stitching
# that follows puts it on a chain. Every spare is fixed in place. Gates, tie cells and the tie net
# are dont_touch; the flop is not, since the clock tree builder and the scan stitching must connect
# it, and check_spares at every stage finds a spare that was removed, resized or moved.
#
# Settings (setup.tcl of each level):
#   spare_group        masters of one group, the flop and the tie cells among them
#   spare_pitch        um between groups on the regular pattern
#   spare_dense_pitch  um between groups where changes are expected
#   spare_regions      instance-name patterns of the logic where changes are expected; the box that
#                      holds 80% of each one's cells in each direction gets the dense pattern
#   spare_keep_out     instance-name patterns, or group:NAME for a group's cells, whose 80% box takes
#                      no group (the slice's compare logic)
#   spare_reach        um that a group may move off its point to find room in a row

# the function of a master as a short name: NAND2x1_ASAP7_75t_R -> nand2
proc spare_kind {master_name} {
  regexp {^([A-Z]+[0-9]*)} $master_name -> function
  if {[string match SDFH* $master_name]} {
    return flop
  }
  return [string tolower $function]
}

# the box that holds 80% of the named instances' centres in each direction, or {} for none
proc spare_span {patterns} {
  set xs {}
  set ys {}
  set insts [[ord::get_db_block] getInsts]
  if {[regexp {^group:(.*)$} $patterns -> group_name]} {
    set group [[ord::get_db_block] findGroup $group_name]
    if {$group eq "NULL"} {
      error "spares: no group $group_name"
    }
    set insts [$group getInsts]
    set patterns *
  }
  foreach inst $insts {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        break
      }
    }
  }
  if {[llength $xs] < 10} {
    error "spares: only [llength $xs] cells match $patterns"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set tenth [expr {[llength $xs] / 10}]
  return [list [lindex $xs $tenth] [lindex $ys $tenth] [lindex $xs end-$tenth] [lindex $ys end-$tenth]]
}

proc spare_inside {x y box} {
  lassign $box lx ly ux uy
  return [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
}

# points of a grid of the given pitch (dbu) over a box, offset by half a pitch from its corner
proc spare_grid {box pitch} {
  lassign $box lx ly ux uy
  set points {}
  for {set y [expr {$ly + $pitch / 2}]} {$y < $uy} {incr y $pitch} {
    for {set x [expr {$lx + $pitch / 2}]} {$x < $ux} {incr x $pitch} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# The groups' points: the regular pattern over the core, and inside the regions' boxes the dense one
# in its place, both on lattices of the core. Returns {x y dense} triples in dbu.
proc spare_points {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set boxes {}
  foreach region $::spare_regions {
    lappend boxes [spare_span $region]
  }
  set points {}
  foreach point [spare_grid $core_box [dbu $::spare_pitch]] {
    set in_region 0
    foreach box $boxes {
      if {[spare_inside {*}$point $box]} {
        set in_region 1
      }
    }
    if {!$in_region} {
      lappend points [list {*}$point 0]
    }
  }
  foreach point [spare_grid $core_box [dbu $::spare_dense_pitch]] {
    foreach box $boxes {
      if {[spare_inside {*}$point $box]} {
        lappend points [list {*}$point 1]
        break
      }
    }
  }
  set keep_out {}
  foreach patterns $::spare_keep_out {
    lappend keep_out [spare_span $patterns]
  }
  set kept {}
  foreach point $points {
    foreach box $keep_out {
      if {[spare_inside {*}[lrange $point 0 1] $box]} {
        set point {}
        break
      }
    }
    if {[llength $point]} {
      lappend kept $point
    }
  }
  return $kept
}

# Occupied stretches of each row height: fixed cells (taps, pass-through buffers), macros and blocks
# with their halos, and hard placement blockages. A dict from a row's lower edge to {x_low x_high}
# pairs; rows that a macro splits share their height.
proc spare_row_obstacles {levels row_height} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set lx [$box xMin]; set ly [$box yMin]; set ux [$box xMax]; set uy [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set lx [expr {$lx - [$halo xMin]}]; set ly [expr {$ly - [$halo yMin]}]
      set ux [expr {$ux + [$halo xMax]}]; set uy [expr {$uy + [$halo yMax]}]
    }
    lappend boxes [list $lx $ly $ux $uy]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set by_level [dict create]
  foreach box $boxes {
    lassign $box lx ly ux uy
    foreach level $levels {
      if {$ly < $level + $row_height && $uy > $level} {
        dict lappend by_level $level [list $lx $ux]
      }
    }
  }
  return $by_level
}

# the free start nearest to x for a run of the given width in a row, or {} within reach
proc spare_slot {row intervals x width reach} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set candidates [list [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]]
  foreach interval $intervals {
    lassign $interval lx ux
    lappend candidates [expr {$origin + int(ceil(double($ux - $origin) / $site)) * $site}]
    lappend candidates [expr {$origin + int(floor(double($lx - $width - $origin) / $site)) * $site}]
  }
  set best {}
  foreach start $candidates {
    if {$start < $origin || $start + $width > [$box xMax] || abs($start + $width / 2 - $x) > $reach} {
      continue
    }
    set free 1
    foreach interval $intervals {
      lassign $interval lx ux
      if {$start < $ux && $start + $width > $lx} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($start + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
      set best $start
    }
  }
  return $best
}

# clock ports and locations of the placed scan flops, for the nearest register's clock
proc spare_register_clocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} {
      continue
    }
    set port [spare_clock_port [$inst findITerm CLK]]
    if {$port ne ""} {
      set box [$inst getBBox]
      lappend found [list [$box xCenter] [$box yCenter] $port]
    }
  }
  return $found
}

# the clock port that a clock pin hangs on, through buffers and clock gates
proc spare_clock_port {iterm} {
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

proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set levels [lsort -integer [dict keys $rows_at]]
  set obstacles [spare_row_obstacles $levels $row_height]
  set masters {}
  set width 0
  foreach name $::spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  set clocks [spare_register_clocks]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set reach [dbu $::spare_reach]
  set groups 0
  set dense 0
  set skipped 0
  foreach point [spare_points] {
    lassign $point x y is_dense
    # row heights nearest the point first
    set nearest 0
    foreach level $levels {
      if {abs($level + $row_height / 2 - $y) < abs([lindex $levels $nearest] + $row_height / 2 - $y)} {
        set nearest [lsearch -exact -integer $levels $level]
      }
    }
    set slot {}
    for {set step 0} {$step * $row_height <= $reach && $slot eq ""} {incr step} {
      foreach index [lsort -unique -integer [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
        if {$index < 0 || $index >= [llength $levels]} {
          continue
        }
        set level [lindex $levels $index]
        set intervals [expr {[dict exists $obstacles $level] ? [dict get $obstacles $level] : {}}]
        foreach row [dict get $rows_at $level] {
          set start [spare_slot $row $intervals $x $width $reach]
          if {$start ne "" && ($slot eq "" || abs($start + $width / 2 - $x) < abs([lindex $slot 1] + $width / 2 - $x))} {
            set slot [list $row $start]
          }
        }
      }
    }
    if {$slot eq ""} {
      incr skipped
      continue
    }
    lassign $slot row start
    dict lappend obstacles [[$row getBBox] yMin] [list $start [expr {$start + $width}]]
    set group [format "spare_g%03d" $groups]
    incr groups
    incr dense $is_dense

    # the nearest register's clock
    set best {}
    foreach register $clocks {
      lassign $register rx ry port
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $port]
      }
    }
    set clock_net [[$block findBTerm [lindex $best 1]] getNet]

    set tie_net {}
    set count [dict create]
    set cells {}
    set left $start
    foreach master $masters {
      set kind [spare_kind [$master getName]]
      dict incr count $kind
      set inst [odb::dbInst_create $block $master ${group}_${kind}_[dict get $count $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      lappend cells $inst
      if {$kind eq "tielo"} {
        set tie_net [odb::dbNet_create $block ${group}_lo]
        [$inst findITerm [spare_output $master]] connect $tie_net
      }
    }
    if {$tie_net eq ""} {
      error "spares: the group has no TIELO cell"
    }
    foreach inst $cells {
      set kind [spare_kind [[$inst getMaster] getName]]
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_en_net
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
  }
  if {$groups == 0} {
    error "spares: no group found room"
  }
  odb::dbIntProperty_create $block spare_groups $groups
  set area 0.0
  foreach master $masters {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "spares: %d groups (%d on the dense pattern, %d points without room), %d cells, %.1f um2" \
    $groups $dense $skipped [expr {$groups * [llength $masters]}] [expr {$groups * $area}]]
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

# Every group whole, with its masters, fixed where it was put, its gates and tie net kept and their
# outputs unloaded; an error otherwise. A design without spares passes.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_groups]
  if {$property eq "NULL"} {
    return
  }
  set groups [$property getValue]
  set found [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g\d+)_} $name -> group]} {
      continue
    }
    dict lappend found $group [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    set kind [spare_kind [[$inst getMaster] getName]]
    if {$kind ne "flop"} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && ![string match tie* $kind]} {
          lappend faults "$name drives [[$iterm getNet] getName]"
        }
      }
    }
  }
  if {[dict size $found] != $groups} {
    lappend faults "[dict size $found] groups of $groups"
  }
  set mix [lsort $::spare_group]
  dict for {group masters} $found {
    if {[lsort $masters] ne $mix} {
      lappend faults "$group holds [lsort $masters]"
    }
  }
  if {[llength $faults]} {
    error "spares at $stage: [llength $faults] faults, such as [lrange $faults 0 4]"
  }
  puts "$stage spares: $groups groups whole, [expr {$groups * [llength $::spare_group]}] cells"
}
