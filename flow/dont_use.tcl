# ==========================================================================
# dont_use.tcl  -  approved-list don't-use and derates before floorplan
# ==========================================================================

# The floorplan step repairs timing but never reads DONT_USE_CELLS, so the
# list is applied here before that repair.
set_dont_use $::env(DONT_USE_CELLS)

source [file join $::env(PWB_ROOT) flow derates.tcl]
