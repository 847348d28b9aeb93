# ==========================================================================
# netlist.tcl  -  routed netlist with every placed cell
# ==========================================================================

set flow_netlist $::env(VIEWS_NETLIST)
set output       $::env(VIEWS_OUTPUT)

source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)

# Fillers, decaps and taps stay in, so that the netlist holds every
# instance of the layout
write_verilog $output.partial

# --------------------------------------------------------------------------
# Physical-only masters
# --------------------------------------------------------------------------

# The same rule as the flow's final stage, which leaves these out of its
# netlist
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
                    CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set only 0
    foreach pattern $physical_types {
      if {[string match $pattern [$master getType]]} {
        set only 1
      }
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
      set only 1
    }
    dict set physical $name $only
  }
}

# --------------------------------------------------------------------------
# Statements
# --------------------------------------------------------------------------

# {normalized statement count} of a netlist, and its instances by master
proc statements {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  set found [dict create]
  foreach statement [split [string map {endmodule ";endmodule;"} $text] ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement ne ""} {
      dict incr found $statement
    }
  }
  return $found
}

proc masters {found} {
  set counts [dict create]
  dict for {statement count} $found {
    if {[regexp {^(\S+) (\S+) \(} $statement -> master] && [dict exists $::physical $master]} {
      dict incr counts $master $count
    }
  }
  return $counts
}

set written [statements $output.partial]
set modules [llength [lsearch -all -regexp [dict keys $written] {^module }]]
if {$modules != 1} {
  error "netlist: $output holds $modules modules, a flat netlist has one"
}

# Every instance of the database, by master
set in_database [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr in_database [[$inst getMaster] getName]
}
set in_netlist [masters $written]
set differences {}
foreach name [lsort [dict keys [dict merge $in_database $in_netlist]]] {
  set database_count [expr {[dict exists $in_database $name] ? [dict get $in_database $name] : 0}]
  set netlist_count  [expr {[dict exists $in_netlist $name] ? [dict get $in_netlist $name] : 0}]
  if {$database_count != $netlist_count} {
    lappend differences "$name $netlist_count in the netlist, $database_count in the database"
  }
}
if {[llength $differences]} {
  error "netlist: $output does not match $::env(VIEWS_DATABASE):\n[join [lrange $differences 0 19] \n]"
}

# Without its physical-only cells, the view is the flow's own netlist, the
# one that sign-off simulates, statement for statement
set logical [dict filter $written script {statement count} {
  expr {!([regexp {^(\S+) \S+ \(} $statement -> master] && [dict exists $physical $master]
          && [dict get $physical $master])}
}]
set flow [statements $flow_netlist]
set missing [dict keys [dict filter $flow script {statement count} {
  expr {![dict exists $logical $statement] || [dict get $logical $statement] != $count}
}]]
set extra [dict keys [dict filter $logical script {statement count} {
  expr {![dict exists $flow $statement]}
}]]
if {[llength $missing] || [llength $extra]} {
  error "netlist: $output differs from $flow_netlist in [llength $missing] and [llength $extra] statements,\
    first [string range [lindex [concat $missing $extra] 0] 0 120]"
}

file rename -force $output.partial $output

set total    [tcl::mathop::+ {*}[dict values $in_netlist]]
set physical_total [tcl::mathop::+ {*}[dict values [dict filter $in_netlist script {name count} {
  dict get $physical $name
}]]]
puts [format "netlist: %s with %d cells of %d masters, %d of them physical-only, as in the database\
  and equal to %s without those" $output $total [dict size $in_netlist] $physical_total $flow_netlist]
