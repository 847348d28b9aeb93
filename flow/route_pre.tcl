# ==========================================================================
# route_pre.tcl  -  timing repair on the built tree, before global routing
# ==========================================================================

source [file join $::env(PWB_ROOT) flow derates.tcl]

# Port delays in 4_cts.sdc already count from the built tree (cts_post.tcl).
# The clock-gate clones put each enable on many more gate pins, so the
# enable nets are buffered first.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
