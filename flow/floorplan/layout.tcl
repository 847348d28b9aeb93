# ==========================================================================
# layout.tcl  -  PWB floorplan dimensions and edge pin order
# ==========================================================================

# Hook scripts are sourced inside an ORFS procedure, so every name shared
# between them lives in the global namespace.

# --------------------------------------------------------------------------
# Regions and channels (um)
# --------------------------------------------------------------------------

set ::pwb_west_strip    14.04
set ::pwb_park_channel  14.00
set ::pwb_pwc_channel   12.00
set ::pwb_pwc_row_gap   12.00
set ::pwb_l2_strip       5.40

# Rows are cut this far around every macro, so nothing but the router
# reaches the macro edge.
set ::pwb_row_halo_x     1.08
set ::pwb_row_halo_y     0.54

# Soft blockage along each macro pin edge, kept for the hold buffers that
# the fakeram inputs need (about five BUFx2 an input).
set ::pwb_hold_strip     2.16

# Macro origins snap to 2.16 um in y, the common multiple of the M4 track
# pitch (0.048) and the row height (0.27), which keeps the M4 pins on track.
set ::pwb_macro_grid_y   2.16

# --------------------------------------------------------------------------
# Edge pin order, south to north and west to east
# --------------------------------------------------------------------------

proc pwb_bits {name first count} {
  set bits {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend bits "${name}\[[expr {$first + $bit}]\]"
  }
  return $bits
}

proc pwb_lane_pins {lane} {
  set pins [list "intake_element_valid\[$lane\]"]
  lappend pins {*}[pwb_bits intake_va       [expr {48 * $lane}] 48]
  lappend pins {*}[pwb_bits intake_index    [expr {11 * $lane}] 11]
  lappend pins {*}[pwb_bits intake_tag      [expr {3 * $lane}]  3]
  lappend pins "intake_first_fault\[$lane\]" "intake_last\[$lane\]"
  lappend pins "release_element_valid\[$lane\]"
  lappend pins {*}[pwb_bits release_pa      [expr {52 * $lane}] 52]
  lappend pins "release_fault\[$lane\]" "release_suppressed\[$lane\]"
  lappend pins {*}[pwb_bits release_index   [expr {11 * $lane}] 11]
  lappend pins {*}[pwb_bits release_tag     [expr {3 * $lane}]  3]
  lappend pins "release_last\[$lane\]"
  return $pins
}

proc pwb_beat_pins {} {
  set pins {intake_valid intake_ready}
  lappend pins {*}[pwb_bits intake_asid 0 12]
  lappend pins {*}[pwb_bits intake_root 0 40]
  lappend pins intake_user intake_sum intake_mxr release_valid release_ready
  return $pins
}

proc pwb_west_pins {} {
  set pins {}
  foreach lane {0 1 2 3} {
    lappend pins {*}[pwb_lane_pins $lane]
  }
  lappend pins {*}[pwb_beat_pins]
  foreach lane {4 5 6 7} {
    lappend pins {*}[pwb_lane_pins $lane]
  }
  return $pins
}

proc pwb_east_pins {} {
  set pins {l2_req_valid l2_req_ready}
  lappend pins {*}[pwb_bits l2_req_id   0 3]
  lappend pins {*}[pwb_bits l2_req_addr 0 52]
  lappend pins l2_rsp_valid l2_rsp_ready
  lappend pins {*}[pwb_bits l2_rsp_id   0 3]
  lappend pins l2_rsp_error
  lappend pins {*}[pwb_bits l2_rsp_data 0 64]
  return $pins
}

# APB inputs and the APB clock west of clk, which enters at the middle of
# the edge, and APB outputs east of it. Scan chains start at the west end
# and finish at the east end.
proc pwb_south_pins_west {} {
  set pins [pwb_bits scan_in 0 8]
  lappend pins scan_enable scan_mode apb_psel apb_penable apb_pwrite
  lappend pins {*}[pwb_bits apb_paddr  0 12]
  lappend pins {*}[pwb_bits apb_pstrb  0 4]
  lappend pins {*}[pwb_bits apb_pprot  0 3]
  lappend pins {*}[pwb_bits apb_pwdata 0 32]
  lappend pins apb_rst_n apb_clk
  return $pins
}

proc pwb_south_pins_east {} {
  set pins {rst_n}
  lappend pins {*}[pwb_bits apb_prdata 0 32]
  lappend pins apb_pready apb_pslverr
  lappend pins {*}[pwb_bits scan_out 0 8]
  return $pins
}
