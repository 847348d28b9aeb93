# ==========================================================================
# derates.tcl  -  the SDC's derates, again in every timing stage
# ==========================================================================

# write_sdc leaves set_timing_derate out of the copies that later stages
# read, so each stage applies the derate lines of the source SDC again.
set sdc_file [open $::env(PWB_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $sdc_file
