# ==========================================================================
# rc_estimate.tcl  -  estimated parasitics of a global route
# ==========================================================================

# Inputs come from the environment, set by scripts/rc_calibrate.py:
# RC_LIBERTY, RC_DATABASE, RC_SDC, RC_MODELS (name and file pairs) and
# RC_OUTPUT.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach liberty_file $::env(RC_LIBERTY) {
  read_liberty $liberty_file
}
read_db $::env(RC_DATABASE)
read_sdc $::env(RC_SDC)

# Input pin capacitance
set pin_file [open [file join $::env(RC_OUTPUT) pin_caps.tsv] w]
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      puts $pin_file "[get_name $cell]\t[get_name $pin]\t[get_property $pin capacitance]"
    }
  }
}
close $pin_file

# Global route and placement estimates per model
# The global route comes from the guides saved in the database.
foreach {name rc_file} $::env(RC_MODELS) {
  source $rc_file
  estimate_parasitics -global_routing \
    -spef_file [file join $::env(RC_OUTPUT) ${name}_grt.spef]
  estimate_parasitics -placement \
    -spef_file [file join $::env(RC_OUTPUT) ${name}_place.spef]
}
puts "rc_estimate: done"
