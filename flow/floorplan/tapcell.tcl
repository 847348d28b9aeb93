# ==========================================================================
# tapcell.tcl  -  PWB well taps, end caps and row cuts
# ==========================================================================

source [file join [file dirname [info script]] layout.tcl]

# A distance of 25 puts every site within 25 um of a tap in its own row,
# short rows beside the macros included, against the kit's 30 um.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::pwb_row_halo_x \
  -halo_width_y    $::pwb_row_halo_y
