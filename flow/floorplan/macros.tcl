# ==========================================================================
# macros.tcl  -  park and page-walk-cache macro placement
# ==========================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site    [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc pwb_snap {value step mode} {
  set count [expr {$value / $step}]
  switch $mode {
    down    { set count [expr {floor($count + 1e-6)}] }
    up      { set count [expr {ceil($count - 1e-6)}] }
    nearest { set count [expr {round($count)}] }
  }
  return [expr {$count * $step}]
}

proc pwb_pin_centre {names} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set sum   0.0
  foreach name $names {
    set bbox [[$block findBTerm $name] getBBox]
    set sum  [expr {$sum + ([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
  }
  return [expr {$sum / [llength $names]}]
}

# Places a macro FIRM, records its halo, and puts a soft blockage along its
# pin edge, which faces east when mirrored and west otherwise.
proc pwb_place {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set halo_x [expr {round($::pwb_row_halo_x * $dbu)}]
  set halo_y [expr {round($::pwb_row_halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y

  set bbox  [$inst getBBox]
  set strip [expr {round($::pwb_hold_strip * $dbu)}]
  if {$orient eq "MY"} {
    set left [expr {[$bbox xMax] + $halo_x}]
  } else {
    set left [expr {[$bbox xMin] - $halo_x - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $left [$bbox yMin] \
    [expr {$left + $strip}] [$bbox yMax]]
  $blockage setSoft
}

# --------------------------------------------------------------------------
# Macros by master and index
# --------------------------------------------------------------------------

set park  [dict create]
set tag   [dict create]
set entry [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macros.tcl: no lane or way index in [$inst getName]"
  }
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { dict set park  $index $inst }
    fakeram7_256x34    { dict set tag   $index $inst }
    fakeram_256x64     { dict set entry $index $inst }
    default            { error "macros.tcl: unexpected macro [$inst getName]" }
  }
}
if {[lsort -integer [dict keys $park]] ne {0 1 2 3 4 5 6 7}
    || [lsort -integer [dict keys $tag]] ne {0 1}
    || [lsort -integer [dict keys $entry]] ne {0 1}} {
  error "macros.tcl: expected park lanes 0-7 and cache ways 0-1"
}

# --------------------------------------------------------------------------
# Park queues: two columns of four, facing a channel
# --------------------------------------------------------------------------

# Row r holds lanes 2r and 2r+1, centred on the two lanes' pins. The even
# lane takes the mirrored west column, so both pin edges face the channel
# with the park write and read registers.
set park_master [[dict get $park 0] getMaster]
set park_width  [expr {double([$park_master getWidth]) / $dbu}]
set park_height [expr {double([$park_master getHeight]) / $dbu}]
set west_x      [expr {$core_x0 + [pwb_snap $::pwb_west_strip $site up]}]
set east_x      [expr {$core_x0 + [pwb_snap [expr {$west_x - $core_x0 + $park_width + $::pwb_park_channel}] $site up]}]

set floor_y $core_y0
for {set row 0} {$row < 4} {incr row} {
  set lower  [expr {2 * $row}]
  set upper  [expr {2 * $row + 1}]
  set centre [pwb_pin_centre [concat [pwb_lane_pins $lower] [pwb_lane_pins $upper]]]
  set y      [pwb_snap [expr {$centre - $park_height / 2.0}] $::pwb_macro_grid_y nearest]
  if {$y < $floor_y} {
    set y [pwb_snap $floor_y $::pwb_macro_grid_y up]
  }
  if {$y + $park_height > $core_y1} {
    error "macros.tcl: park row $row does not fit below the core top"
  }
  pwb_place [dict get $park $lower] $west_x $y MY
  pwb_place [dict get $park $upper] $east_x $y R0
  puts [format "macros.tcl: park row %d lanes %d (MY) and %d (R0) at y %.2f, pins centred at %.2f" \
    $row $lower $upper $y $centre]
  set floor_y [expr {$y + $park_height + 10.0}]
}

# --------------------------------------------------------------------------
# Page-walk cache: two rows of entry (MY) and tag (R0) around a channel
# --------------------------------------------------------------------------

# The group stands level with the L2 pins, and the register strip on the
# east edge stays free of macros.
set tag_master   [[dict get $tag 0] getMaster]
set entry_master [[dict get $entry 0] getMaster]
set tag_width    [expr {double([$tag_master getWidth]) / $dbu}]
set entry_width  [expr {double([$entry_master getWidth]) / $dbu}]
set pwc_height   [expr {max([$tag_master getHeight], [$entry_master getHeight]) / double($dbu)}]

set tag_x   [expr {$core_x0 + [pwb_snap [expr {$core_x1 - $::pwb_l2_strip - $tag_width - $core_x0}] $site down]}]
set entry_x [expr {$core_x0 + [pwb_snap [expr {$tag_x - $::pwb_pwc_channel - $entry_width - $core_x0}] $site down]}]

set l2_centre [pwb_pin_centre [pwb_east_pins]]
set south_y   [pwb_snap [expr {$l2_centre - $pwc_height - $::pwb_pwc_row_gap / 2.0}] $::pwb_macro_grid_y nearest]
set north_y   [pwb_snap [expr {$south_y + $pwc_height + $::pwb_pwc_row_gap}] $::pwb_macro_grid_y up]
if {$south_y < $core_y0 || $north_y + $pwc_height > $core_y1} {
  error "macros.tcl: page-walk-cache group does not fit the core height"
}

foreach way {0 1} y [list $south_y $north_y] {
  pwb_place [dict get $entry $way] $entry_x $y MY
  pwb_place [dict get $tag $way]   $tag_x   $y R0
  puts [format "macros.tcl: cache way %d entry (MY) at x %.2f and tag (R0) at x %.2f, y %.2f" \
    $way $entry_x $tag_x $y]
}
