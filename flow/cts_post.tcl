# ==========================================================================
# cts_post.tcl  -  port budgets from the built tree, then repair
# ==========================================================================

# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here and
# timing is repaired after that instead of inside the CTS step.
set ::clock_tree_built 1
read_sdc $::env(PWB_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
