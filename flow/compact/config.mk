# ==========================================================================
# config.mk  -  OpenROAD flow settings for the compact derivative
# ==========================================================================

# The derivative is the 850 MHz block of release 1.1 in a smaller outline:
# every setting of flow/config.mk holds, and the lines below replace the
# few that follow the outline. The root Makefile gives PWB_ROOT, PWB_RTL
# and FLOW_VARIANT on the command line.
include $(PWB_ROOT)/flow/config.mk

# ==========================================================================
# Design and platform
# ==========================================================================

# Pinned for the derivative, so that its results repeat
export NUM_CORES               = 8

# ==========================================================================
# Synthesis
# ==========================================================================

# ==========================================================================
# Floorplan
# ==========================================================================

# The exact 1.5:1 core inside the die ceiling of 28,418 um2, rounded down to
# the site and row grids: 2,482 sites (0.054 um) by 744 rows (0.270 um),
# 134.028 um by 200.880 um, with the 2.160 um margins of 1.0.1
# (specification 13.2)
export DIE_AREA                = 0 0 138.348 205.200
export CORE_AREA               = 2.160 2.160 136.188 203.040

# ==========================================================================
# Placement
# ==========================================================================

# The cells fill about 57% of the free rows at the floorplan, against 38%
# in 1.0.1, so the placer's target density rises by as much
export PLACE_DENSITY           = 0.68

# ==========================================================================
# Clock tree
# ==========================================================================

# ==========================================================================
# Routing and reports
# ==========================================================================
