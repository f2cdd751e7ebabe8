set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}

foreach register [all_registers -cells -edge_triggered] {
  set edge_triggered([[sta::sta_to_db_inst $register] getName]) 1
}

foreach {plain scan} $scan_cells {
  set scan_master($plain) [$db findMaster $scan]
  if {$scan_master($plain) eq "NULL"} {
    error "scan cell $scan is not in the libraries"
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_master($master)]} {
    if {[info exists edge_triggered([$inst getName])] && ![[$inst getMaster] isBlock]} {
      lappend unswapped "[$inst getName] ($master)"
    }
    continue
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master($master) "${name}__scan"]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
if {[llength $unswapped] > 0} {
  error "scan swap: [llength $unswapped] registers have no scan cell: [lrange $unswapped 0 9]"
}
