# ==========================================================================
# timing_report.tcl  -  slow-corner timing of one mode on a database
# ==========================================================================

set mode $::env(TIMING_MODE)
set out  $::env(TIMING_OUT)
set libs [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
file mkdir $out

foreach lib [lsort [glob $libs/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x34 fakeram_256x64} {
  read_liberty $libs/$macro.lib
}
read_db $::env(TIMING_DB)
set sdc_prefix pwb
if {[info exists ::env(TIMING_SDC_PREFIX)]} {
  set sdc_prefix $::env(TIMING_SDC_PREFIX)
}
read_sdc [file join $::env(PWB_ROOT) constraints ${sdc_prefix}_$mode.sdc]
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

# Before the tree, every clock pin is ideal. The built tree clocks each
# clock gate ahead of the flops that launch its enable (by about 27 ps after
# CRPR at 850 MHz), so TIMING_GATE_EARLY moves the gates' clock pins that
# much earlier and their enables are judged as the tree will time them.
if {[info exists ::env(TIMING_GATE_EARLY)] && ![info exists ::env(TIMING_PROPAGATED)]} {
  set gate_clock_pins {}
  foreach inst [get_cells -hierarchical *] {
    if {[string match "ICG*" [get_property $inst ref_name]]} {
      lappend gate_clock_pins [get_pins -of_objects $inst -filter "name == CLK"]
    }
  }
  set_clock_latency -[expr {double($::env(TIMING_GATE_EARLY))}] $gate_clock_pins
  puts "timing_report: [llength $gate_clock_pins] clock gates clocked $::env(TIMING_GATE_EARLY) ps early"
}

source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
estimate_parasitics -placement

# Summary
report_wns > $out/$mode.summary
report_tns >> $out/$mode.summary
report_worst_slack -max >> $out/$mode.summary
report_worst_slack -min >> $out/$mode.summary

# Worst paths and every failing endpoint
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.paths
file delete $out/$mode.ports
report_checks -path_delay max -slack_max 0 -group_path_count 200000 -endpoint_path_count 1 -format end > $out/$mode.endpoints
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$mode.hold

# Worst paths into the clock gates' enables
set gate_enables [get_pins -quiet -hierarchical */ENA]
if {[llength $gate_enables]} {
  report_checks -path_delay max -to $gate_enables -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $out/$mode.gates
}

# Worst path from each input with a wide fan-out
foreach port {intake_valid release_ready l2_req_ready} {
  if {[llength [get_ports -quiet $port]]} {
    report_checks -path_delay max -from [get_ports $port] -fields {fanout} -digits 1 >> $out/$mode.ports
  }
}

# Worst path into each unit
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {[string match "u_*" $unit]} {
    dict set units $unit 1
  }
}
file delete $out/$mode.units
foreach unit [lsort [dict keys $units]] {
  set pins [get_pins -quiet $unit/*/D]
  if {[llength $pins]} {
    report_checks -path_delay max -to $pins -fields {fanout} -digits 1 >> $out/$mode.units
  }
}

puts "timing_report: $mode written to $out"
