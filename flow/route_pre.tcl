# ==========================================================================
# route_pre.tcl  -  layer adjustments and repair before global routing
# ==========================================================================

source [file join $::env(PWB_ROOT) flow derates.tcl]

# The platform takes 25% off every layer, and global routing then puts 41% and
# 52% of M2 and M3 to use against 13 to 34% above, which left 44,499 first-pass
# violations in detailed routing, most of them end-of-line keep-outs on M2.
# These values move a quarter of the M2 and a fifth of the M3 demand to M4 to
# M7, with no overflow and 0.6% more wire (run route_9c57ca9).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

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
