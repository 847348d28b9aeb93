# ==========================================================================
# netlist.tcl  -  routed netlist, held to its database
# ==========================================================================

set netlist $::env(VIEWS_NETLIST)
set output  $::env(VIEWS_OUTPUT)

source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)

# --------------------------------------------------------------------------
# Physical-only masters
# --------------------------------------------------------------------------

# The same rule as the flow's final stage, which leaves these out of its
# netlist. Decaps have a Liberty view, so they stay in.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
                    CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name     [$master getName]
    set physical 0
    foreach pattern $physical_types {
      if {[string match $pattern [$master getType]]} {
        set physical 1
      }
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
      set physical 1
    }
    dict set masters $name $physical
  }
}

# --------------------------------------------------------------------------
# Instances by master
# --------------------------------------------------------------------------

set in_database [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict get $masters $name]} {
    dict incr in_database $name
  }
}

set in_netlist [dict create]
set modules 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\(} $line -> name instance] && [dict exists $masters $name]} {
    if {[dict get $masters $name]} {
      error "netlist: $netlist holds the physical-only cell $instance ($name)"
    }
    dict incr in_netlist $name
  }
}
close $file
if {$modules != 1} {
  error "netlist: $netlist holds $modules modules, a flat netlist has one"
}

# A netlist written from another run of the flow differs in its cell counts
set differences {}
foreach name [lsort [dict keys [dict merge $in_database $in_netlist]]] {
  set database_count [expr {[dict exists $in_database $name] ? [dict get $in_database $name] : 0}]
  set netlist_count  [expr {[dict exists $in_netlist $name] ? [dict get $in_netlist $name] : 0}]
  if {$database_count != $netlist_count} {
    lappend differences "$name $netlist_count in the netlist, $database_count in the database"
  }
}
if {[llength $differences]} {
  error "netlist: $netlist does not match $::env(VIEWS_DATABASE):\n[join [lrange $differences 0 19] \n]"
}

# file copy keeps the source's date, which would leave the view older than
# this script and rebuild it on every run
file copy -force $netlist $output.partial
file mtime $output.partial [clock seconds]
file rename -force $output.partial $output

set total [tcl::mathop::+ {*}[dict values $in_netlist]]
puts "netlist: $output with $total cells of [dict size $in_netlist] masters, as in the database"
