# ==========================================================================
# cts_gates.tcl  -  clock-gate cloning by location before the tree
# ==========================================================================

# A clock gate's enable is checked at the gate's clock pin, which arrives
# earlier than the registers it gates by the gate delay and by the whole
# subtree under it. The RTL has one gate for each enable, and the largest
# ones gate 600 to 770 flops, which would take a subtree of four or five
# buffer levels and delay the ungated registers to match. Each gate is
# therefore cloned here into as many gates as it takes to keep
# PWB_GATE_SINKS flops or fewer on each, split by location, with every
# clone on the same enable, test enable and clock. Each gate then drives
# its flops as a leaf of the tree, and cts_tree.tcl sizes it by its load.

set gate_sinks [expr {int($::env(PWB_GATE_SINKS))}]
set block      [ord::get_db_block]

# Location of an instance's centre
proc pwb_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {iterm x y} into count groups of nearly equal size, by
# halving along the longer side of their bounding box
proc pwb_split {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat [pwb_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                 [pwb_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Groups wider than the span are halved again, since a gate that drives
# flops far apart gives a slow edge on its farthest flops
set gate_span [expr {round($::env(PWB_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
proc pwb_bound {group span} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$extent <= $span || [llength $group] <= 1} {
    return [list $group]
  }
  set bounded {}
  foreach half [pwb_split $group 2] {
    lappend bounded {*}[pwb_bound $half $span]
  }
  return $bounded
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net    [$output getNet]
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pwb_centre [$iterm getInst]]]
    }
  }
  set count  [expr {([llength $sinks] + $gate_sinks - 1) / $gate_sinks}]
  set groups {}
  foreach group [pwb_split $sinks $count] {
    lappend groups {*}[pwb_bound $group $gate_span]
  }
  if {[llength $groups] <= 1} {
    continue
  }

  set enable      [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set clock       [[$gate findITerm CLK] getNet]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    # The first group stays on the original gate
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name  "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      set gated [odb::dbNet_create $block "[$net getName]_clone$index"]
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      [$clone findITerm CLK] connect $clock
      [$clone findITerm GCLK] connect $gated
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $gated
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
puts "cts_gates: [llength $gates] clock gates, $clones clones added, at most $gate_sinks flops within $::env(PWB_LEAF_SPAN) um on each"
