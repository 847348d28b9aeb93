# ==========================================================================
# cts_post.tcl  -  port budgets from the built tree, then repair
# ==========================================================================

# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here and
# timing is repaired after that instead of inside the CTS step.

# --------------------------------------------------------------------------
# Macro clock pins onto the register tree
# --------------------------------------------------------------------------

# Follows a clock net up through buffers and inverters and returns the port
# that roots it, or an empty string when a clock gate or other cell lies on
# the way.
proc pwb_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Leaf nets of the ungated clk tree: driven by a tree buffer, rooted at the
# clk port through buffers only, and loading at least one flop
proc pwb_register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net   [$iterm getNet]
      set flops 0
      foreach load [$net getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > 0 && [pwb_clock_root $net] eq "clk"} {
        lappend leaves [list $net {*}[$inst getLocation]]
      }
    }
  }
  return $leaves
}

# Clock gates onto their stand-ins' nets
foreach entry $::pwb_gate_stand_ins {
  lassign $entry gate stand_in clock
  set net [[$stand_in findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "stand-in of [$gate getName] lost its clock net"
  }
  # Removed through the timing graph, which odb alone would leave stale
  delete_instance [get_cells [$stand_in getName]]
  [$gate findITerm CLK] connect $net
}
puts "cts_post: [llength $::pwb_gate_stand_ins] clock gates moved onto their stand-ins' leaf nets"

set leaves [pwb_register_leaves]
if {[llength $leaves] == 0} {
  error "no leaf net of the clk register tree found"
}

# Each leaf takes at most two macro clock pins (one park macro)
foreach entry $::pwb_macro_clock_pins {
  lassign $entry iterm old_net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net lx ly
    if {[info exists macro_pins($net)] && $macro_pins($net) >= 2} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  incr macro_pins($best)
  puts [format "cts_post: %s/%s (was on %s) on leaf %s, %.1f um from its buffer" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $old_net [$best getName] \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The clk pin drives a strong buffer beside it. Without it the pin's
# driving cell, a BUFx2 in the constraints, drives the wire to the tree's
# root in the middle of the die and loses 80 ps.
set clock_pin [[ord::get_db_block] findBTerm clk]
set pin_box   [$clock_pin getBBox]
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y     [expr {[$pin_box yMax] / double($dbu) + 2.0}]
estimate_parasitics -placement
insert_buffer -net clk -buffer_cell $::env(PWB_CLOCK_PORT_BUFFER) -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_port -net_name clk_port
detailed_placement

# The tree as built, for the clock checks
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# Timing is repaired in route_pre.tcl, in a new session: repair_design
# crashes (signal 11 in findFlatDbNet) in the session that has edited the
# tree's netlist through odb.

set ::clock_tree_built 1
read_sdc $::env(PWB_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
