# ==========================================================================
# layout_image.tcl  -  instance boxes by unit for the layout picture
# ==========================================================================

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(IMAGE_BOXES) w]

set die [$block getDieArea]
puts $out "die,[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set kind cell
  } else {
    continue
  }
  set box  [$inst getBBox]
  set unit [lindex [split [$inst getName] /] 0]
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $unit \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
