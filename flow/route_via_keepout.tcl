# ==========================================================================
# route_via_keepout.tcl  -  V1 keep-outs around the cells' own V1
# ==========================================================================

# The design rules ask 23 nm corner to corner between two V1 with M2
# end-caps (V1.S.2), while the technology LEF gives the router only 18 nm of
# cut spacing. Cells with V1 of their own (clock gates, scan flops, full
# adders and others) sit off the router's via grid, so a router V1 on the
# next M2 track can stand 10 nm beside and 18 nm above one, 20.6 nm corner to
# corner (run signoff_04a4fa2, seed 2). Each such V1 gets an obstruction 5 nm
# larger on every side, so that the router's 18 nm from it give at least
# 25 nm from the cut itself. The obstructions live in the masters and apply
# to pin access and detailed routing alike.
set keepout_nm 5

set db     [ord::get_db]
set v1     [[$db getTech] findLayer V1]
set grow   [expr {int(round($keepout_nm * [[$db getTech] getDbUnitsPerMicron] / 1000.0))}]
set used   [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}

set masters 0
set boxes   0
dict for {name master} $used {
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
  if {[llength $cuts] == 0} {
    continue
  }
  foreach cut $cuts {
    lassign $cut x_min y_min x_max y_max
    odb::dbBox_create $master $v1 [expr {$x_min - $grow}] [expr {$y_min - $grow}] \
      [expr {$x_max + $grow}] [expr {$y_max + $grow}]
    incr boxes
  }
  incr masters
}
puts "route_via_keepout: $boxes V1 keep-outs of $keepout_nm nm in $masters masters"
