# ==========================================================================
# abstract.tcl  -  LEF abstract of the routed block
# ==========================================================================

set output $::env(VIEWS_OUTPUT)

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $output.raw

# --------------------------------------------------------------------------
# Power layers
# --------------------------------------------------------------------------

# -bloat_occupied_layers covers every used layer whole, M9 over the supply
# pins too, so the top could not reach them. Signals stop at M7, so M8 and
# M9 hold only the grid: they get its own shapes, pins as pins and every
# other strap as an obstruction.
set power_layers {M8 M9}

set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_shapes [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
}

set obstructions [dict create M8 {} M9 {}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer in $power_layers && ![dict exists $pin_shapes $shape]} {
        dict lappend obstructions $layer [lrange $shape 1 end]
      }
    }
  }
}
if {[llength [dict get $obstructions M8]] == 0} {
  error "abstract: no M8 straps in $::env(VIEWS_DATABASE)"
}

# --------------------------------------------------------------------------
# Obstructions rewritten
# --------------------------------------------------------------------------

set units [$block getDbUnitsPerMicron]
set raw [open $output.raw]
set lines [split [read $raw] "\n"]
close $raw

# write_abstract_lef bounds each signal layer by the shapes on it, which
# leaves a strip along the north edge open. Every routing layer below the
# grid is closed over the whole die instead.
set die [$block getDieArea]
set die_rect [format "     RECT  %.3f %.3f %.3f %.3f ;" \
  {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]]

set kept {}
set in_obstructions 0
set skipping 0
set replaced 0
set closed {}
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$layer in $power_layers}]
    incr replaced $skipping
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {!$skipping && $tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
      lappend kept $line $die_rect
      lappend closed $layer
      set skipping 1
      continue
    }
  } elseif {$in_obstructions && $line eq "  END"} {
    foreach layer $power_layers {
      if {[llength [dict get $obstructions $layer]]} {
        lappend kept "    LAYER $layer ;"
      }
      foreach rect [dict get $obstructions $layer] {
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          {*}[lmap value $rect {expr {double($value) / $units}}]]
      }
    }
    set in_obstructions 0
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$replaced != [llength $power_layers]} {
  error "abstract: expected whole-layer obstructions on $power_layers from write_abstract_lef, found $replaced"
}

set lef [open $output.partial w]
puts -nonewline $lef [join $kept "\n"]
close $lef
file rename -force $output.partial $output
file delete $output.raw

puts [format "abstract: %s, %s closed over the die, %d M8 and %d M9 obstructions" $output \
  [join $closed " "] [llength [dict get $obstructions M8]] [llength [dict get $obstructions M9]]]
