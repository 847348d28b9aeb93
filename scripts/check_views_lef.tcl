# ==========================================================================
# check_views_lef.tcl  -  pins, grid and layers of the routed database
# ==========================================================================

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set file  [open $::env(CHECK_OUTPUT).partial w]

puts $file "units\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "layer\t[$layer getName]"
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}

# --------------------------------------------------------------------------
# Power grid shapes
# --------------------------------------------------------------------------

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $file [join [list grid [$net getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}

# --------------------------------------------------------------------------
# Layers of signal routing and cells
# --------------------------------------------------------------------------

set used [dict create]
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    dict set used [[$path cget -layer] getName] wire
    while {[$itr getNextShape $shape]} {
      dict set used [[$shape cget -layer] getName] wire
    }
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![dict exists $used [$layer getName]]} {
      dict set used [$layer getName] "cell $name"
    }
  }
}
dict for {layer source} $used {
  puts $file "used\t$layer\t$source"
}

close $file
file rename -force $::env(CHECK_OUTPUT).partial $::env(CHECK_OUTPUT)
puts "check_views_lef: [dict size $masters] masters, layers [lsort [dict keys $used]]"
