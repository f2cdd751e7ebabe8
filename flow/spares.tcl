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
#   spare_fill_distance  um from any register to a whole group, beyond which a group is added
#   spare_fill_reach   um that such a group may stand off its register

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
# in its place, both on lattices of the core. Returns {x y region} triples in dbu, region -1 on
# the regular lattice.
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
      lappend points [list {*}$point -1]
    }
  }
  foreach point [spare_grid $core_box [dbu $::spare_dense_pitch]] {
    set region 0
    foreach box $boxes {
      if {[spare_inside {*}$point $box]} {
        lappend points [list {*}$point $region]
        break
      }
      incr region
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

# clock ports, locations and names of the placed scan flops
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
      lappend found [list [$box xCenter] [$box yCenter] $port [$inst getName]]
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

# the free place nearest to a point for a whole group, as {row start}, or {} within reach
proc spare_find_slot {x y reach} {
  set nearest 0
  set index 0
  foreach level $::spare_levels {
    if {abs($level + $::spare_row_height / 2 - $y) < abs([lindex $::spare_levels $nearest] + $::spare_row_height / 2 - $y)} {
      set nearest $index
    }
    incr index
  }
  set slot {}
  for {set step 0} {$step * $::spare_row_height <= $reach && $slot eq ""} {incr step} {
    foreach index [lsort -unique -integer [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
      if {$index < 0 || $index >= [llength $::spare_levels]} {
        continue
      }
      set level [lindex $::spare_levels $index]
      set intervals [expr {[dict exists $::spare_obstacles $level] ? [dict get $::spare_obstacles $level] : {}}]
      foreach row [dict get $::spare_rows_at $level] {
        set start [spare_slot $row $intervals $x $::spare_width $reach]
        if {$start ne "" && ($slot eq "" || abs($start + $::spare_width / 2 - $x) < abs([lindex $slot 1] + $::spare_width / 2 - $x))} {
          set slot [list $row $start]
        }
      }
    }
  }
  return $slot
}

# one group at a free place, its flop on the given clock port; returns the group's centre
proc spare_build_group {slot clock_port} {
  set block [ord::get_db_block]
  lassign $slot row start
  set row_low [[$row getBBox] yMin]
  dict lappend ::spare_obstacles $row_low [list $start [expr {$start + $::spare_width}]]
  set group [format "spare_g%03d" $::spare_groups]
  incr ::spare_groups
  set clock_net [[$block findBTerm $clock_port] getNet]
  set scan_en_net [[$block findBTerm scan_en] getNet]

  set tie_net {}
  set count [dict create]
  set cells {}
  set left $start
  foreach master $::spare_masters {
    set kind [spare_kind [$master getName]]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master ${group}_${kind}_[dict get $count $kind]]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_low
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
  return [list [expr {$start + $::spare_width / 2}] [expr {$row_low + $::spare_row_height / 2}]]
}

# the clock port that most of the named registers hang on
proc spare_majority_clock {registers patterns} {
  set votes [dict create]
  foreach register $registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 3]]} {
        dict incr votes [lindex $register 2]
        break
      }
    }
  }
  set best {}
  dict for {port count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $port
    }
  }
  return $best
}

# Groups on the lattices first; a group on the dense lattice of a region takes the clock of most of
# that region's registers, any other the clock of the nearest register. Then, while a register lies
# farther than spare_fill_distance from every whole group, a group goes next to the farthest one, to
# reach the narrow strips and corners that the lattices miss.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::spare_row_height [[[lindex [$block getRows] 0] getBBox] getDY]
  set ::spare_rows_at [dict create]
  foreach row [$block getRows] {
    dict lappend ::spare_rows_at [[$row getBBox] yMin] $row
  }
  set ::spare_levels [lsort -integer [dict keys $::spare_rows_at]]
  set ::spare_obstacles [spare_row_obstacles $::spare_levels $::spare_row_height]
  set ::spare_masters {}
  set ::spare_width 0
  foreach name $::spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend ::spare_masters $master
    incr ::spare_width [$master getWidth]
  }
  set ::spare_groups 0
  set registers [spare_register_clocks]
  set region_clocks {}
  foreach patterns $::spare_regions {
    lappend region_clocks [spare_majority_clock $registers $patterns]
  }

  # lattices
  set centres {}
  set dense 0
  set skipped 0
  foreach point [spare_points] {
    lassign $point x y region
    set slot [spare_find_slot $x $y [dbu $::spare_reach]]
    if {$slot eq ""} {
      incr skipped
      continue
    }
    if {$region >= 0} {
      set port [lindex $region_clocks $region]
      incr dense
    } else {
      set best {}
      foreach register $registers {
        lassign $register rx ry port
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $port]
        }
      }
      set port [lindex $best 1]
    }
    lappend centres [spare_build_group $slot $port]
  }
  set lattice_groups $::spare_groups

  # registers out of reach
  set half [expr {$::spare_width / 2}]
  set reach_of {}
  foreach register $registers {
    lassign $register rx ry
    set nearest {}
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($rx - $cx) + abs($ry - $cy) + $half}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend reach_of $nearest
  }
  set limit [dbu $::spare_fill_distance]
  set refused {}
  while 1 {
    set worst -1
    set index 0
    foreach distance $reach_of {
      if {$distance > $limit && ($worst < 0 || $distance > [lindex $reach_of $worst]) && ![dict exists $refused $index]} {
        set worst $index
      }
      incr index
    }
    if {$worst < 0} {
      break
    }
    lassign [lindex $registers $worst] rx ry port
    set slot [spare_find_slot $rx $ry [dbu $::spare_fill_reach]]
    if {$slot eq ""} {
      dict set refused $worst 1
      continue
    }
    lassign [spare_build_group $slot $port] cx cy
    set updated {}
    foreach register $registers distance $reach_of {
      lassign $register rx ry
      lappend updated [expr {min($distance, abs($rx - $cx) + abs($ry - $cy) + $half)}]
    }
    set reach_of $updated
  }
  set farthest [tcl::mathfunc::max {*}$reach_of]

  if {$::spare_groups == 0} {
    error "spares: no group found room"
  }
  odb::dbIntProperty_create $block spare_groups $::spare_groups
  set area 0.0
  foreach master $::spare_masters {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "spares: %d groups (%d on the dense lattice, %d on the regular one, %d near registers out of\
    reach; %d lattice points without room, %d registers without room near them), %d cells, %.1f um2, every\
    register within %.1f um of a whole group at placement" \
    $::spare_groups $dense [expr {$lattice_groups - $dense}] [expr {$::spare_groups - $lattice_groups}] $skipped \
    [dict size $refused] [expr {$::spare_groups * [llength $::spare_masters]}] [expr {$::spare_groups * $area}] \
    [microns $farthest]]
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
