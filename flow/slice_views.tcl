source [file join [file dirname [info script]] lib.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_kit [dict get {slow SS fast FF typical TT} $corner] fakeram7_64x256
read_db $::env(SLICE_DB)

# constraints without input drivers, since the top gives the real ones
set sdc_in [open $::env(SLICE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropping 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    lappend kept $line
  }
  if {$dropping && ![regexp {\\$} $line]} {
    set dropping 0
  }
}
set view_sdc $view_dir/rob_slice_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}

# parasitics of the stage
source $::env(PLATFORM_DIR)/setRC.tcl
# The timer sees the extraction only once its SPEF is read back.
if {$stage eq "routed"} {
  extract_for_timing $view_dir/rob_slice_$corner.spef
  read_spef $view_dir/rob_slice_$corner.spef
} else {
  estimate_parasitics -placement -spef_file $view_dir/rob_slice_$corner.spef
}

# views
# Each corner is written in a session of its own. With several corners loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
write_timing_model -library_name rob_slice_$corner -cell_name rob_slice $view_dir/rob_slice_$corner.lib

# The slice's input budgets, for scripts/view_budgets.py: each input's minimum input delay as the
# constraints set it (0 for every input, then the pairs of input_budgets in order), and this corner's
# mean clock arrival at the slice's registers, from which those delays count. The view above holds
# no budget: its hold checks follow from the slice's paths alone.
if {![info exists ::input_budgets]} {
  error "slice views: the constraints set no input_budgets"
}
set budget_of [dict create]
foreach port [all_inputs -no_clocks] {
  dict set budget_of [get_full_name $port] 0
}
foreach {pattern budget} $::input_budgets {
  foreach port [get_ports $pattern -filter "direction == input"] {
    dict set budget_of [get_full_name $port] $budget
  }
}
set budgets_out [open $view_dir/rob_slice_${corner}_budgets.txt w]
puts $budgets_out "# input min_input_delay_ps mean_clock_arrival_ps (corner $corner)"
set mean [mean_clock_arrival clk]
dict for {port budget} $budget_of {
  puts $budgets_out [format "%s %s %.2f" $port $budget $mean]
}
close $budgets_out
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rob_slice.lef
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $view_dir/rob_slice.v
}
report_checks -path_delay max -format end -group_path_count 5
report_worst_slack -max
