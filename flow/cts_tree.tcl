# ==========================================================================
# cts_tree.tcl  -  clock trees built from the placement
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Tree buffers by estimated load in fF, all SLVT. The port buffer drives
# the trunk and takes the strongest.
set ::pwb_buffer_sizes {
  15.0 BUFx12f_ASAP7_75t_SL
  35.0 BUFx16f_ASAP7_75t_SL
  1e9  BUFx24_ASAP7_75t_SL
}
set ::pwb_port_buffer BUFx24_ASAP7_75t_SL

# A leaf cluster holds at most this many sinks and this load, within this
# half-perimeter
set ::pwb_leaf_sinks [expr {int($::env(PWB_LEAF_SINKS))}]
set ::pwb_leaf_load  [expr {double($::env(PWB_LEAF_LOAD))}]
set ::pwb_leaf_span  [expr {round($::env(PWB_LEAF_SPAN) * $dbu)}]

# Leaf drivers that each mid buffer drives, on average
set ::pwb_mid_fanout [expr {double($::env(PWB_MID_FANOUT))}]

# The two levels below the root split the die in halves and quarters, so
# that no net above the branches spans more than half of it
set ::pwb_binary_levels 2

# Clock gates by load: the smallest whose delay at its load is within a few
# picoseconds of the leaf buffer's
set ::pwb_gate_sizes {
  6.0  ICGx4_ASAP7_75t_SL
  12.0 ICGx6p67DC_ASAP7_75t_SL
  1e9  ICGx8DC_ASAP7_75t_SL
}

# Estimated wire capacitance in fF per um of half-perimeter, with the usual
# Steiner allowance over HPWL
set ::pwb_wire_cap_per_um [expr {0.17 * 1.2}]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc pwb_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts_tree: no cell $name"
  }
  return $master
}

proc pwb_pin_cap {iterm} {
  set mterm [$iterm getMTerm]
  set pin [get_lib_pins -quiet "[[[$iterm getInst] getMaster] getName]/[$mterm getName]"]
  if {[llength $pin] == 0} {
    return 0.6
  }
  return [get_property [lindex $pin 0] capacitance]
}

proc pwb_iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {object x y load}
proc pwb_box {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pwb_centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

proc pwb_load {items} {
  set load 0.0
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  lassign [pwb_box $items] x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$load + $::pwb_wire_cap_per_um * double($x1 - $x0 + $y1 - $y0) / $dbu}]
}

proc pwb_sized {sizes load} {
  foreach {bound cell} $sizes {
    if {$load <= $bound} {
      return $cell
    }
  }
  return $cell
}

# Splits items into count groups of nearly equal size, by halving along the
# longer side of their box
proc pwb_tree_split {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [pwb_box $items] x0 y0 x1 y1
  set axis  [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut   [expr {int(round(double([llength $items]) * $first / $count))}]
  set cut   [expr {max(1, min([llength $items] - 1, $cut))}]
  return [concat [pwb_tree_split [lrange $items 0 [expr {$cut - 1}]] $first] \
                 [pwb_tree_split [lrange $items $cut end] [expr {$count - $first}]]]
}

# Leaf clusters: halved until each meets the count, load and span bounds
proc pwb_leaf_clusters {sinks} {
  lassign [pwb_box $sinks] x0 y0 x1 y1
  if {[llength $sinks] <= $::pwb_leaf_sinks && [pwb_load $sinks] <= $::pwb_leaf_load
      && $x1 - $x0 + $y1 - $y0 <= $::pwb_leaf_span} {
    return [list $sinks]
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set clusters {}
  foreach half [pwb_tree_split $sinks 2] {
    lappend clusters {*}[pwb_leaf_clusters $half]
  }
  return $clusters
}

# New buffer at x y whose output drives the input pins of items. Returns the
# buffer as an item.
proc pwb_driver {clock level index master_name x y items} {
  set block  [ord::get_db_block]
  if {$master_name eq ""} {
    set master_name [pwb_sized $::pwb_buffer_sizes [pwb_load [concat $items [list [list {} $x $y 0.0]]]]]
  }
  set master [pwb_master $master_name]
  set inst   [odb::dbInst_create $block $master "${clock}_tree_${level}_${index}_buffer"]
  set net    [odb::dbNet_create $block "${clock}_tree_${level}_$index"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::pwb_tree_nets($clock) [list $level $net]
  return [list $input $x $y [pwb_pin_cap $input]]
}

# Binary splits per level from the root down: halves and quarters first,
# then levels of up to three splits (fanout 8), the smaller one on top
proc pwb_levels {splits} {
  set levels {}
  while {$splits > 0 && [llength $levels] < $::pwb_binary_levels} {
    lappend levels 1
    incr splits -1
  }
  set lower {}
  while {$splits > 0} {
    set chunk [expr {min(3, $splits)}]
    set lower [linsert $lower 0 $chunk]
    incr splits -$chunk
  }
  return [concat $levels $lower]
}

# Buffers above the leaf drivers, one level per entry of levels. Returns the
# items that the parent drives.
proc pwb_subtree {clock items levels} {
  if {[llength $levels] == 0} {
    return $items
  }
  set depth [llength $levels]
  set drivers {}
  foreach group [pwb_tree_split $items [expr {1 << [lindex $levels 0]}]] {
    set children [pwb_subtree $clock $group [lrange $levels 1 end]]
    lassign [pwb_centroid $children] x y
    set index [incr ::pwb_tree_count($clock,$depth)]
    lappend drivers [pwb_driver $clock "l$depth" $index "" $x $y $children]
  }
  return $drivers
}

# --------------------------------------------------------------------------
# Tree of one clock port
# --------------------------------------------------------------------------

proc pwb_build_tree {clock} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "cts_tree: no port $clock"
  }
  set net [$port getNet]
  set ::pwb_tree_nets($clock) {}

  # Sinks and clock gates
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      error "cts_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives $clock"
    }
    set inst [$iterm getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend sinks [list $iterm {*}[pwb_iterm_xy $iterm] [pwb_pin_cap $iterm]]
    }
  }

  # Leaf buffers over the ungated sinks
  set drivers {}
  set index 0
  foreach cluster [pwb_leaf_clusters $sinks] {
    lassign [pwb_centroid $cluster] x y
    lappend drivers [pwb_driver $clock leaf [incr index] "" $x $y $cluster]
  }
  set leaf_buffers $index

  # Clock gates sized by their load, as leaf drivers
  foreach gate $gates {
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated [list $iterm {*}[pwb_iterm_xy $iterm] [pwb_pin_cap $iterm]]
      }
    }
    $gate swapMaster [pwb_master [pwb_sized $::pwb_gate_sizes [pwb_load $gated]]]

    # Only nets marked as clock nets keep to the floorplan's clock layers
    # (M4 to M7) in global routing, which the tree's M5 wire model assumes
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    lappend drivers [list $clock_pin {*}[pwb_iterm_xy $clock_pin] [pwb_pin_cap $clock_pin]]
  }

  # Levels above the leaves, every leaf at the same depth
  set splits [expr {max(0, int(round(log(double([llength $drivers]) / $::pwb_mid_fanout) / log(2))))}]
  set levels [pwb_levels $splits]
  set top [pwb_subtree $clock $drivers $levels]

  # Root at the centre of its children, and a trunk from the port buffer
  lassign [pwb_centroid $top] root_x root_y
  set root [pwb_driver $clock root 0 "" $root_x $root_y $top]
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[$pin_box yMax] + round(2.0 * $dbu)}]

  set port_buffer [pwb_driver $clock port 0 $::pwb_port_buffer $pin_x $pin_y [list $root]]
  [lindex $port_buffer 0] connect $net
  $net setSigType CLOCK

  puts [format "cts_tree: %s: %d sinks, %d leaf buffers, %d clock gates, levels of {%s} splits above them, root at %.1f %.1f um, %d tree nets" \
    $clock [llength $sinks] $leaf_buffers [llength $gates] $levels \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] [llength $::pwb_tree_nets($clock)]]
}

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

foreach clock {clk apb_clk} {
  pwb_build_tree $clock
}

# The trunk and the nets above the mid buffers are long and carry the whole
# tree, so they get double spacing on M4 to M7. They keep the minimum width:
# double width on M4 and M5 left notches at the via landings, which break the
# rectangle-only rule of both layers (run signoff_174031f), and 64 nm on M6
# and M7 is an even multiple of the minimum width, which the design rules
# forbid (M6.W.3 and M7.W.3, 22 wire segments in run signoff_04a4fa2). The
# layers' width tables allow 160 nm as the next width up.
create_ndr -name pwb_clock_spaced -spacing {M4:M7 *2}
set spaced 0
foreach clock {clk apb_clk} {
  foreach entry $::pwb_tree_nets($clock) {
    lassign $entry level net
    if {$level in {port root} || ([regexp {^l(\d+)$} $level - depth] && $depth >= 2)} {
      assign_ndr -ndr pwb_clock_spaced -net [$net getName]
      incr spaced
    }
  }
}
puts "cts_tree: $spaced nets above the mid buffers on the spaced rule"

detailed_placement
check_placement -verbose
