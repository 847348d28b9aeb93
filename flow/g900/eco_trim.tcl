# ==========================================================================
# eco_trim.tcl  -  second timing repair of the 900 MHz grade
# ==========================================================================

# The first repair on the routed grade cloned gates, and legalization among
# the locked cells put a clone far from its driver, so the routed database
# missed setup by 21 ps where the repair's estimate read +16 ps
# (runs/g900_bbf4ba2.rst). This pass runs the eco stage again on that
# database with its extracted parasitics, with gate cloning left out of
# every repair_timing call of the stage.
rename ::repair_timing ::pwb_repair_timing
proc ::repair_timing {args} {
  ::pwb_repair_timing -skip_gate_cloning {*}$args
}

# Sign-off read up to 350 ps of slew on clock-gate test enables behind one
# long-wire buffer, against the 320 ps limit, where this flow's parasitics
# read them just inside it. Buffering works to a fifth below the limit.
rename ::repair_design ::pwb_repair_design
proc ::repair_design {args} {
  ::pwb_repair_design -slew_margin 20 {*}$args
}

source [file join $::env(PWB_ROOT) flow eco_timing.tcl]
