# ==========================================================================
# final_report_pre.tcl  -  derates and top-metal resistance for the report
# ==========================================================================

source [file join $::env(PWB_ROOT) flow derates.tcl]

# The platform gives M8 and M9 no resistance, and the power grid's straps
# run on them, so the drop analysis of the final report stops (PSM-0021)
# without a figure. These are the sheet values of the kit's extraction
# rules for the two layers, in ohm per micron of track.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
