lassign $argv level out threads
set sources [lrange $argv 3 end]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, three flavours
set liberty {}
foreach vt {LVT RVT SLVT} {
  lappend liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# macros last, since the first library sets the units
set blackboxes {}
if {$level eq "rob_slice"} {
  lappend liberty $libs/fakeram7_64x256.lib
} else {
  lappend liberty $libs/fakeram7_2048x39.lib
  lappend blackboxes -blackbox rob_slice
}
read_liberty $liberty
set record [open $out/liberty.txt w]
puts $record [join $liberty \n]
close $record

# Flops go only to cells that have a scan twin, because the layout swaps them in by name after the
# floorplan. DFFHQx4 and the set-reset flop have none, and every register clocks on the rising edge.
# Scan flops, clock gates and latches come only from the source, and the fractional drives stay out
# as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$blackboxes $sources
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# The port delays count from the registers' mean clock arrival, so the estimate takes every register
# clock at the port's edge and builds no tree in front of them.
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, an always-open one too
set gates [get_cells *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

set_thread_count $threads
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 40 -format end > $out/endpoints.txt
report_checks -group_path_count 10 > $out/paths.txt
report_cell_usage > $out/usage.txt
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# counts
set cells 0
set buffers 0
set ties 0
set macros 0
set clock_gates 0
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr cells
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[string match TIE* $name]} {
    incr ties
  }
  if {[string match ICG* $name]} {
    incr clock_gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr flavour($vt)
  } else {
    incr macros
  }
}
set registers [llength [all_registers -cells]]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "registers $registers"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
foreach vt {L R SL} {
  puts $summary [format "vt_%s %d %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
close $summary
