# ==========================================================================
# cts_post.tcl  -  tree database and port budgets from the built tree
# ==========================================================================

# The tree as built, for the clock checks
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here.
# Timing is repaired in route_pre.tcl, in a new session: repair_design
# crashed (signal 11 in findFlatDbNet) in a session that had edited the
# netlist through odb.
set ::clock_tree_built 1
read_sdc $::env(PWB_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
