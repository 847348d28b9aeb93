# ==========================================================================
# place_checks.tcl  -  stop on loose constraints, macros or supplies
# ==========================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set faults {}

# ==========================================================================
# Constraints
# ==========================================================================

# The flow's own copies of the SDC drop names that matched nothing, so the
# source file is read again here and its warnings are kept.
utl::teeStringBegin
read_sdc $::env(PWB_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-\d+\].* not found} $line]} {
    lappend faults "constraint matches nothing: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ } $line]} {
    lappend faults "check_setup: $line"
  }
}

# ==========================================================================
# Macros
# ==========================================================================

set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y

  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {($orient in {MY R180} && ![$master getSymmetryY]) || ($orient in {MX R180} && ![$master getSymmetryX]) || $orient ni {R0 MY MX R180}} {
    lappend faults "macro $name has orientation $orient, which its LEF does not allow"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] != 12} {
  lappend faults "expected 12 macros, found [llength $boxes]"
}

# ==========================================================================
# Supplies
# ==========================================================================

# Placement adds buffers, so the global connections are applied again first
global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend faults "[expr {$open_pins - 10}] more supply pins are not connected"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend faults "power grid $net_name: $message"
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

foreach fault $faults {
  puts "place_checks: $fault"
}
if {[llength $faults]} {
  error "place_checks: [llength $faults] faults after global placement"
}
puts "place_checks: constraints, macros and supplies clean"
