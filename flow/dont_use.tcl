# ==========================================================================
# dont_use.tcl  -  approved-list don't-use before floorplan repair
# ==========================================================================

# The floorplan step repairs timing but never reads DONT_USE_CELLS, so the
# list is applied here before that repair.
set_dont_use $::env(DONT_USE_CELLS)
