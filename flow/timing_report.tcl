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
read_sdc [file join $::env(PWB_ROOT) constraints pwb_$mode.sdc]
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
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
report_checks -path_delay max -slack_max 0 -group_path_count 200000 -endpoint_path_count 1 -format end > $out/$mode.endpoints
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$mode.hold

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
