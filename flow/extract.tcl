# Extraction of a design written as DEF, run by OpenROAD in a process of its own (extract_for_timing
# in flow/lib.tcl). The technology LEF gives the cut layers no resistance, so each via takes the
# resistance that the kit's RC settings (setRC.tcl, in kilohms there) give its layer; the top cut
# layer, which those settings leave out, takes the value of the one below it.
foreach lef [split $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set via_ohms {}
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
    dict set via_ohms $via [expr {$kilohms * 1000.0}]
  }
}
close $settings
if {[dict size $via_ohms] == 0} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
set below {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $via_ohms $name]} {
    set below [dict get $via_ohms $name]
  } elseif {$name eq "V0"} {
    continue
  } elseif {$below eq ""} {
    error "extract: no via resistance for $name"
  } else {
    dict set via_ohms $name $below
  }
  $layer setResistance [dict get $via_ohms $name]
}
puts "extract: via resistances (ohm) $via_ohms"

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
