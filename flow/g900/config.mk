# ==========================================================================
# config.mk  -  OpenROAD flow settings for the 900 MHz grade
# ==========================================================================

# The grade is the 850 MHz block at a shorter clk period: every setting of
# flow/config.mk holds, and the lines below replace the few that follow
# the period. The root Makefile gives PWB_ROOT, PWB_RTL and FLOW_VARIANT on
# the command line.
include $(PWB_ROOT)/flow/config.mk

# ==========================================================================
# Design and platform
# ==========================================================================

# Pinned for the grade, so that its results repeat; the 850 MHz stages keep
# their own 12 and 10
export NUM_CORES               = 8

# ==========================================================================
# Synthesis
# ==========================================================================

export ABC_CLOCK_PERIOD_IN_PS  = 1111
export SDC_FILE                = $(PWB_ROOT)/constraints/pwb900_func.sdc

# ==========================================================================
# Floorplan
# ==========================================================================

# ==========================================================================
# Placement
# ==========================================================================

# ==========================================================================
# Clock tree
# ==========================================================================

# ==========================================================================
# Routing and reports
# ==========================================================================

# From the repair before global routing on, buffers and inverters stay off
# SLVT, so that buffering and hold repair, which grow with the block, never
# count in the SLVT share; only sizing and threshold swaps on failing paths
# take SLVT (specification 12.4). The root Makefile adds these names to the
# don't-use list of every stage from global routing on.
export PWB_SLVT_BARRED         = BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
