# ==========================================================================
# eco_repair.tcl  -  eco stage of the 900 MHz grade, without gate cloning
# ==========================================================================

# The eco stage of 1.0.1 as it stands, with gate cloning left out of every
# repair_timing call. On the routed grade, cloning moved loads between
# drivers, and legalization among the locked cells put the clones far from
# them, so sign-off read 21 ps of setup and 30 ps of slew past their limits
# where the repair's estimate read +16 ps (runs/g900_bbf4ba2.rst).
rename ::repair_timing ::pwb_repair_timing
proc ::repair_timing {args} {
  ::pwb_repair_timing -skip_gate_cloning {*}$args
}

source [file join $::env(PWB_ROOT) flow eco_timing.tcl]
