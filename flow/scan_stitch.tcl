# ==========================================================================
# scan_stitch.tcl  -  eight scan chains ordered by placed location
# ==========================================================================

set block [ord::get_db_block]

# ==========================================================================
# Clock domain of each scan flop
# ==========================================================================

# Walks from a clock pin back through clock gates and buffers to the port
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create clk {} apb_clk {}]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $port [list $x $y $inst $clock_net]
}

# ==========================================================================
# Chain order
# ==========================================================================

# Flops are cut into columns of equal count from west to east, one column a
# chain. Each chain runs north up the west half of its column and south down
# the east half, so both of its ends lie near the scan pins on the south edge.
# Flops behind one clock gate then follow each other, because every step
# between two gated branches skews by a branch's latency and needs hold
# buffers once the tree is built.
proc scan_columns {flops count} {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set column [lrange $flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set up     [lsort -integer -index 1 [lrange $column 0 [expr {$middle - 1}]]]
    set down   [lsort -integer -decreasing -index 1 [lrange $column $middle end]]
    lappend chains [scan_group_by_clock [concat $up $down]]
  }
  return $chains
}

# Keeps the path order, but takes each clock net's flops together where that
# net first appears on the path
proc scan_group_by_clock {path} {
  set first [dict create]
  set keyed {}
  set position 0
  foreach flop $path {
    set net [lindex $flop 3]
    if {![dict exists $first $net]} {
      dict set first $net $position
    }
    lappend keyed [list [dict get $first $net] $position $flop]
    incr position
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains [concat [scan_columns [dict get $domains clk] 7] [scan_columns [dict get $domains apb_clk] 1]]

# ==========================================================================
# Stitching
# ==========================================================================

# Every scan output gets a buffer of its own, so the port and its wire to the
# pin never load a functional net. Stitching runs after the flow has buffered
# its ports, so nothing else will. The port net is marked dont_touch, which
# keeps repair from taking the buffer out. The buffer itself stays free,
# because repair_design must still be able to buffer the functional loads of
# the net that it shares with them (RSZ-3006 otherwise).
set scan_out_cell   BUFx4_ASAP7_75t_R
set scan_out_master [[ord::get_db] findMaster $scan_out_cell]
if {$scan_out_master eq "NULL"} {
  error "scan_stitch: no master $scan_out_cell"
}
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern $scan_out_cell]} {
    error "scan_stitch: $scan_out_cell is a dont_use cell ($pattern)"
  }
}
set core [$block getCoreArea]
set scan_out_buffers {}

set chain 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain has no flop"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  if {[$scan_out getFirstPinPlacementStatus] eq "NONE"} {
    error "scan_stitch: [$scan_out getName] has no placed pin"
  }

  set previous [$scan_in getNet]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a buffer and a tie cell, which are
  # removed with their nets once nothing else reads them
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set unread [list $old_net]
  while {[llength $unread]} {
    set net [lindex $unread 0]
    set unread [lrange $unread 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend unread [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # Port buffer beside the pin
  set port_net [odb::dbNet_create $block [$scan_out getName]]
  if {$port_net eq "NULL"} {
    error "scan_stitch: net [$scan_out getName] is still in use"
  }
  set buffer [odb::dbInst_create $block $scan_out_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lappend scan_out_buffers $buffer

  set pin    [$scan_out getBBox]
  set width  [$scan_out_master getWidth]
  set height [$scan_out_master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain holds [llength $flops] flops"
  incr chain
}

global_connect
foreach buffer $scan_out_buffers {
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
