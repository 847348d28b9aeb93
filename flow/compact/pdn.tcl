# ==========================================================================
# pdn.tcl  -  power grid of the compact derivative
# ==========================================================================

# The grid of 1.0.1 (flow/floorplan/pdn.tcl, sourced unchanged) with a
# second set of M8 and M9 straps half way between its own, so that the top
# two layers carry a strap pair every 5.40 um instead of every 10.80 um.
# The same current is drawn over 80% of the area, and the block's share of
# the static drop is 1.38% a rail (specification 13.6). M8 and M9 carry no
# signals, so the straps cost no signal track. pdngen builds the grid after
# this script, so the added straps take the grid's connections and cut
# pitches.
source [file join [file dirname [info script]] .. floorplan pdn.tcl]

add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 9.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 9.400
