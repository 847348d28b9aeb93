# ==========================================================================
# cts_gates.tcl  -  clock-gate cloning by location before the tree
# ==========================================================================

# A clock gate's enable is checked at the gate's clock pin, which arrives
# earlier than the registers it gates by the gate delay and by the whole
# subtree under it. The RTL has one gate for each enable, and the largest
# ones gate 600 to 770 flops, which takes a subtree of four or five buffer
# levels and makes the tree builder delay the ungated registers to match.
# Each gate is therefore cloned here into as many gates as it takes to keep
# PWB_GATE_SINKS flops or fewer on each, split by location, with every
# clone on the same enable, test enable and clock. Every gate and clone
# becomes the stronger PWB_GATE_CELL.

set gate_sinks [expr {int($::env(PWB_GATE_SINKS))}]
set gate_cell  $::env(PWB_GATE_CELL)
set block      [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
  error "no clock-gate cell $gate_cell"
}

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
  $gate swapMaster $gate_master
  set count [expr {([llength $sinks] + $gate_sinks - 1) / $gate_sinks}]
  if {$count <= 1} {
    continue
  }

  set groups [pwb_split $sinks $count]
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
      set clone [odb::dbInst_create $block $gate_master $name]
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
puts "cts_gates: [llength $gates] clock gates, $clones clones added, at most $gate_sinks flops on each, all $gate_cell"

# The tree builder puts clock gates on a macro tree of their own and then
# delays the register tree to match the gated branches. Each gate's clock
# pin is instead stood in for by a flop at the gate's place during the
# build, so that the gates sit on the register tree's leaves like the
# flops around them. cts_post.tcl moves each gate onto its stand-in's leaf
# net and removes the stand-ins.
set stand_in_master [[ord::get_db] findMaster $::env(PWB_GATE_STAND_IN)]
if {$stand_in_master eq "NULL"} {
  error "no stand-in flop $::env(PWB_GATE_STAND_IN)"
}
set ::pwb_gate_stand_ins {}
foreach gate [$block getInsts] {
  if {![string match "ICG*" [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set clock     [$clock_pin getNet]
  set stand_in  [odb::dbInst_create $block $stand_in_master "cts_stand_in_[llength $::pwb_gate_stand_ins]"]
  [$stand_in findITerm CLK] connect $clock
  $clock_pin disconnect
  $stand_in setLocation {*}[$gate getLocation]
  $stand_in setPlacementStatus PLACED
  lappend ::pwb_gate_stand_ins [list $gate $stand_in [$clock getName]]
}
puts "cts_gates: [llength $::pwb_gate_stand_ins] gate clock pins stood in for by $::env(PWB_GATE_STAND_IN)"
