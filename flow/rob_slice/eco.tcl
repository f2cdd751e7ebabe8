source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(ECO_FROM)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Only the cells that the edits add or resize may move, so the rest is locked around the legalizer.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

estimate_parasitics -placement
report_stage eco
save_stage eco
