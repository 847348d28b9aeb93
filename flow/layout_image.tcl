# ==========================================================================
# layout_image.tcl  -  instance boxes by unit for the layout picture
# ==========================================================================

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(IMAGE_BOXES) w]

# IMAGE_BASE, when set, names a file whose lines start with the instance
# names of a start database (an ECO's inventory of 1.0): core cells that it
# does not name are written as kind "new"
set base [dict create]
if {[info exists ::env(IMAGE_BASE)] && $::env(IMAGE_BASE) ne ""} {
  set base_file [open $::env(IMAGE_BASE) r]
  foreach line [split [read $base_file] "\n"] {
    if {[regexp {^(\S+)} $line - name]} {
      dict set base $name 1
    }
  }
  close $base_file
  if {[dict size $base] == 0} {
    error "layout_image: $::env(IMAGE_BASE) names no instance"
  }
}
set found 0

set die [$block getDieArea]
puts $out "die,[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set kind cell
    if {[dict size $base] > 0 && ![dict exists $base [$inst getName]]} {
      set kind new
      incr found
    }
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
if {[dict size $base] > 0} {
  puts "layout_image: $found core cells not in $::env(IMAGE_BASE)"
  if {$found == 0} {
    error "layout_image: no cell is new against $::env(IMAGE_BASE)"
  }
}
