# ==========================================================================
# eco_fix.tcl  -  second repair round of the 900 MHz grade
# ==========================================================================

# The eco stage of 1.0.1 (flow/eco_timing.tcl, unchanged) run once more on
# the grade's repaired database (flow variant g900eco), whose extracted
# parasitics (its 6_final.spef) read the same slack and slew as sign-off
# does. Two of its repair calls are replaced, so that this round moves no
# cell that it keeps:
# - setup is repaired by threshold-voltage swaps only (repair move vt_swap,
#   no last-gasp sizing). A swap keeps the cell's footprint and pins, so
#   legalization leaves it where it stands; the earlier rounds upsized and
#   buffered, and legalization among the locked cells of the merge table
#   moved those cells far enough that the routed slack came out 16 to 33 ps
#   below the repair's estimate (runs/g900_bbf4ba2.rst).
# - the design repair splits each net with a load pin over the slew limit
#   (PWB_FIX_SLEW_PS, read on the extracted parasitics): the loads farther
#   from the driver than half of the farthest one move to a new buffer
#   (PWB_FIX_SLEW_BUFFER) at their centre. The stock repair_design estimates
#   wires from the placement, and on the grade it left 34 clock-gate test
#   enables on one 110 um trunk at 349 ps against 320 ps.
# Hold is repaired as in the eco stage, without gate cloning.

proc pwb_split_slow_nets {} {
  set limit  $::env(PWB_FIX_SLEW_PS)
  set buffer $::env(PWB_FIX_SLEW_BUFFER)
  if {[get_lib_cells */$buffer] eq ""} {
    error "eco_fix: no library cell $buffer"
  }

  # Load pins over the limit, by net
  set slow [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $slew
    }
  }
  puts "eco_fix: [dict size $slow] nets with load pins over $limit ps"

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name slews} $slow {
    set net [get_nets $name]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || [get_ports -quiet -of_objects $net] ne ""} {
      error "eco_fix: net $name is driven or loaded by a port, or has [llength $drivers] drivers; split it by hand"
    }
    lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found dx dy
    set far 0
    set places {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend places [list $pin $x $y $distance]
      set far [expr {max($far, $distance)}]
    }
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach place $places {
      lassign $place pin x y distance
      if {$distance > $far / 2} {
        lappend moved $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $moved] < 2} {
      error "eco_fix: net $name has [llength $moved] far loads; its slew is the driver's, split it by hand"
    }
    set x [expr {double($sum_x) / [llength $moved] / $dbu}]
    set y [expr {double($sum_y) / [llength $moved] / $dbu}]
    # insert_buffer gives the names a prefix of hierarchy and a number
    set inserted [insert_buffer -buffer_cell $buffer -net $name -load_pins $moved \
                    -location [list $x $y] -buffer_name pwb_fix_slew -net_name pwb_fix_slew_net]
    if {$inserted eq ""} {
      error "eco_fix: no buffer after insert_buffer on net $name"
    }
    set inserted [sta::sta_to_db_inst $inserted]
    set left [llength [get_pins -of_objects $net -filter "direction==input"]]
    if {$left != [llength $loads] - [llength $moved] + 1} {
      error "eco_fix: net $name keeps $left loads after the split, expected [expr {[llength $loads] - [llength $moved] + 1}]"
    }
    puts [format "eco_fix: net %s (%s, %d loads, up to %.1f ps): %d loads from %.1f um on moved to %s at %s" \
            $name [get_full_name $drivers] [llength $loads] [tcl::mathfunc::max {*}$slews] \
            [llength $moved] [expr {double($far) / 2 / $dbu}] [$inserted getName] [$inserted getLocation]]
  }
}

rename ::repair_design ::pwb_repair_design
proc ::repair_design {args} {
  pwb_split_slow_nets
}

rename ::repair_timing ::pwb_repair_timing
proc ::repair_timing {args} {
  if {"-setup" in $args} {
    # Setup is repaired in the function mode's view, with the scan ports held
    # low as sign-off's func mode holds them. The flow's constraints leave
    # them free, which times scan_enable into the clock gates at the clk
    # period (-79 ps on g900eco), a path that no swap can mend. Sign-off
    # times scan_enable only in shift mode, at 10 ns from its 4.5 ns port
    # budget. Hold is repaired with the scan ports free.
    set held [get_ports -quiet {scan_enable scan_mode}]
    if {[llength $held] != 2} {
      error "eco_fix: expected the ports scan_enable and scan_mode"
    }
    set_case_analysis 0 $held
    ::pwb_repair_timing -sequence vt_swap -skip_last_gasp {*}$args
    report_worst_slack -max
    unset_case_analysis $held
  } else {
    ::pwb_repair_timing -skip_gate_cloning {*}$args
  }
}

source [file join $::env(PWB_ROOT) flow eco_timing.tcl]
