# ==========================================================================
# eco_v1_landings.tcl  -  router V1 cuts too close to a cell's own V1
# ==========================================================================

# The design rules ask 23 nm corner to corner between two V1 cuts with M2
# end-caps (V1.S.2), 27 nm with one end-cap and 30 nm without, while the
# technology LEF gives the router only 18 nm of cut spacing. Many cells carry
# V1 cuts of their own (the strapped pins of the DC clock gates, scan flops,
# full adders, XOR gates and the flops' internal straps), off the router's
# via grid. A router V1 on the next M2 track can then stand 10 nm beside and
# 18 nm above one, 20.6 nm corner to corner (run signoff_04a4fa2, on the CLK
# pin of a clock-gate clone). Keep-outs round every cell cut before routing
# took the last access point of some scan-flop pins (DRT-1231 in the eco
# stage), so the router keeps its pin access, and each landing that it makes
# is found here over the whole die and routed again with a keep-out round
# that one cell cut.

# Every corner-to-corner pair of a router V1 cut and a cell V1 cut, of any
# nets, closer than limit_nm and not facing each other (cuts that face each
# other are held to 18 nm by the router). Returns a list of
# {net cell_instance x_um y_um distance_nm cut_box}.
proc pwb_v1_landings {block limit_nm} {
  set tech   [[$block getDataBase] getTech]
  set v1     [$tech findLayer V1]
  set dbu    [$tech getDbUnitsPerMicron]
  set limit  [expr {$limit_nm * $dbu / 1000.0}]
  set bucket [expr {$dbu / 2}]

  # Cell cuts in a grid of 0.5 um bins, by their lower-left corner
  set cuts_of [dict create]
  set grid    [dict create]
  set cell_cuts 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $cuts_of $name]} {
      set cuts {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $v1} {
              lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $v1} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set cuts_of $name [list $cuts [$master getWidth] [$master getHeight]]
    }
    lassign [dict get $cuts_of $name] cuts w h
    if {$cuts eq {}} {
      continue
    }
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [$bbox yMin]
    set orient [$inst getOrient]
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      switch $orient {
        R0   { set r [list [expr {$x+$x0}] [expr {$y+$y0}] [expr {$x+$x1}] [expr {$y+$y1}]] }
        MX   { set r [list [expr {$x+$x0}] [expr {$y+$h-$y1}] [expr {$x+$x1}] [expr {$y+$h-$y0}]] }
        MY   { set r [list [expr {$x+$w-$x1}] [expr {$y+$y0}] [expr {$x+$w-$x0}] [expr {$y+$y1}]] }
        R180 { set r [list [expr {$x+$w-$x1}] [expr {$y+$h-$y1}] [expr {$x+$w-$x0}] [expr {$y+$h-$y0}]] }
        default { error "v1 landings: orientation $orient of [$inst getName] is not handled" }
      }
      dict lappend grid "[expr {[lindex $r 0] / $bucket}],[expr {[lindex $r 1] / $bucket}]" \
        [concat $r [list [$inst getName]]]
      incr cell_cuts
    }
  }

  # Router cuts from every wire
  set found       {}
  set router_cuts 0
  set decoder     [odb::dbWireDecoder]
  set via_cuts    [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        error "v1 landings: net [$net getName] uses a generated via, which is not handled"
      } else {
        continue
      }
      set via_name [$via getName]
      if {![dict exists $via_cuts $via_name]} {
        set boxes {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $v1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_cuts $via_name $boxes
      }
      lassign [$decoder getPoint] px py
      foreach cut [dict get $via_cuts $via_name] {
        incr router_cuts
        lassign $cut x0 y0 x1 y1
        set rx0 [expr {$px + $x0}]
        set ry0 [expr {$py + $y0}]
        set rx1 [expr {$px + $x1}]
        set ry1 [expr {$py + $y1}]
        set bx [expr {$rx0 / $bucket}]
        set by [expr {$ry0 / $bucket}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $grid $key]} {
              continue
            }
            foreach cell_cut [dict get $grid $key] {
              lassign $cell_cut cx0 cy0 cx1 cy1 inst_name
              set gap_x [expr {max($cx0 - $rx1, $rx0 - $cx1)}]
              set gap_y [expr {max($cy0 - $ry1, $ry0 - $cy1)}]
              if {$gap_x <= 0 || $gap_y <= 0} {
                continue
              }
              set distance [expr {hypot($gap_x, $gap_y)}]
              if {$distance < $limit} {
                lappend found [list [$net getName] $inst_name \
                  [expr {double($rx0) / $dbu}] [expr {double($ry0) / $dbu}] \
                  [format %.1f [expr {$distance * 1000.0 / $dbu}]] \
                  [list $cx0 $cy0 $cx1 $cy1]]
              }
            }
          }
        }
      }
    }
  }
  puts "v1 landings: $cell_cuts cell V1 cuts, $router_cuts router V1 cuts,\
        [llength $found] corner to corner under $limit_nm nm"
  foreach landing $found {
    lassign $landing net inst x y distance
    puts "v1 landings:   net $net at ($x, $y) um, $distance nm from a cut of $inst"
  }
  return $found
}

# A V1 keep-out round the cell cut of each landing, grown so that the router's
# 18 nm from it leave at least 25 nm corner to corner from the cut, and the
# wires of each landing's net destroyed. Returns the keep-outs and the nets.
proc pwb_v1_keepouts {block landings grow_nm} {
  set tech [[$block getDataBase] getTech]
  set v1   [$tech findLayer V1]
  set grow [expr {int(round($grow_nm * [$tech getDbUnitsPerMicron] / 1000.0))}]
  set keepouts {}
  set nets [dict create]
  foreach landing $landings {
    lassign $landing net_name inst_name x y distance cut
    lassign $cut x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block $v1 \
      [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    dict set nets $net_name 1
  }
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $keepouts [dict keys $nets]]
}
