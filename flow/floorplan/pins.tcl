# ==========================================================================
# pins.tcl  -  PWB signal pins on the west, east and south edges
# ==========================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Placement helper
# --------------------------------------------------------------------------

# Places pins at a regular pitch along one edge, alternating two layers and
# moving each pin onto the nearest free track of its layer.
proc pwb_place_edge {pins layers start pitch edge} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set used  [dict create]

  foreach name $pins {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins.tcl: port $name is missing from the netlist"
    }
  }

  set index 0
  foreach name $pins {
    set layer_name [lindex $layers [expr {$index % 2}]]
    set layer      [$tech findLayer $layer_name]
    set grid       [$block findTrackGrid $layer]
    set width      [expr {double([$layer getWidth]) / $dbu}]
    set nominal    [expr {round(($start + $index * $pitch) * $dbu)}]

    if {$edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set slot [lsearch -sorted -integer -bisect $tracks $nominal]
    if {$slot < 0} {
      set slot 0
    }
    set track [lindex $tracks $slot]
    set above [lindex $tracks [expr {$slot + 1}]]
    if {$above ne "" && ($above - $nominal) < ($nominal - $track)} {
      set track $above
    }
    if {[dict exists $used $layer_name,$track]} {
      error "pins.tcl: $name lands on the track of [dict get $used $layer_name,$track]"
    }
    dict set used $layer_name,$track $name
    set along [expr {double($track) / $dbu}]

    switch $edge {
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $along]
        set size     [list 0.192 $width]
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $along]
        set size     [list 0.192 $width]
      }
      south {
        set location [list $along [expr {double([$die yMin]) / $dbu}]]
        set size     [list $width 0.192]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# --------------------------------------------------------------------------
# West edge: intake and release, lanes 0 to 7 from the south
# --------------------------------------------------------------------------

# The 1139 pins fill the core height. Neighbouring pins sit on M4 and M6 in
# turn, so pins on one layer are two pitches apart.
set west_pins  [pwb_west_pins]
set west_count [llength $west_pins]
set west_pitch [expr {floor(($core_y1 - $core_y0) / $west_count / 0.016) * 0.016}]
set west_start [expr {($core_y0 + $core_y1 - ($west_count - 1) * $west_pitch) / 2.0}]
pwb_place_edge $west_pins {M4 M6} $west_start $west_pitch west

# --------------------------------------------------------------------------
# East edge: L2 walker port
# --------------------------------------------------------------------------

# The L2 pins face the register strip beside the page-walk-cache group,
# which is centred on the edge and two macro rows tall.
set pwc_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fakeram*256x* [$master getName]]} {
    set pwc_height [expr {max($pwc_height, double([$master getHeight]) / $dbu)}]
  }
}
if {$pwc_height == 0.0} {
  error "pins.tcl: no page-walk-cache macro found"
}

set east_pins  [pwb_east_pins]
set east_count [llength $east_pins]
set east_span  [expr {2.0 * $pwc_height + $::pwb_pwc_row_gap}]
set east_pitch [expr {floor($east_span / $east_count / 0.048) * 0.048}]
set east_start [expr {($core_y0 + $core_y1 - ($east_count - 1) * $east_pitch) / 2.0}]
pwb_place_edge $east_pins {M4 M6} $east_start $east_pitch east

# --------------------------------------------------------------------------
# South edge: APB, resets, scan and clock entry
# --------------------------------------------------------------------------

# The APB slave and the crossings sit in the south centre, so the 110 pins
# stay within about 26 um of clk, which enters at the middle of the die.
set south_pitch 0.384
set south_west  [pwb_south_pins_west]
set south_east  [pwb_south_pins_east]
set die_middle  [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_pins  [concat $south_west clk $south_east]
set south_start [expr {$die_middle - [llength $south_west] * $south_pitch}]
pwb_place_edge $south_pins {M5 M7} $south_start $south_pitch south

# --------------------------------------------------------------------------
# Every signal port placed
# --------------------------------------------------------------------------

set listed [concat $west_pins $east_pins $south_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "pins.tcl: port [$bterm getName] has no place in the edge order"
  }
}

puts [format "pins.tcl: west %d pins at %.3f um, east %d at %.3f um, south %d at %.3f um" \
  $west_count $west_pitch $east_count $east_pitch [llength $south_pins] $south_pitch]
