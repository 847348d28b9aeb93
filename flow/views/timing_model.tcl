# ==========================================================================
# timing_model.tcl  -  Liberty model of the block at one corner
# ==========================================================================

set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
set start  [clock seconds]

# Only the corner's own Liberty is read. With several corners in one
# session, the fast model takes the slow clock-to-output and hides hold
# misses at the top.
source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# --------------------------------------------------------------------------
# Constraints without driving cells and loads
# --------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than flat timing. The output load
# is left out too, since each output table runs over the load that the top
# adds. The SDC is read without both.
set source [open $::env(VIEWS_SDC)]
set kept    {}
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $source
if {[regexp {set_driving_cell|set_load} [join $kept "\n"]]} {
  error "timing_model: $::env(VIEWS_SDC) sets a driving cell or load in a form that this script does not remove"
}

set sdc [file join [pwd] pwb_func_$corner.sdc]
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file

# Sign-off reads the constraints from the project's root with the tree
# built and without PWB_SCAN_FREE, which only the flow sets
cd $::env(VIEWS_ROOT)
unset -nocomplain ::env(PWB_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

write_timing_model -library_name pwb_func_$corner -cell_name pwb $output.partial
file rename -force $output.partial $output

# --------------------------------------------------------------------------
# Port timing with derates
# --------------------------------------------------------------------------

# write_timing_model leaves the timing derates out of every arc, and builds
# each output table from the driver's arc alone, without the resistance of
# the port wire. The port timing is measured here with the derates, for
# derate_model.py to set into the late and the early model.
sta::worst_slack_cmd max
set timing [open $output.derated w]

# Macros by master, since the database escapes the brackets of instance
# names and the timer does not
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
if {[dict size $macros] == 0} {
  error "timing_model: no macros in the database"
}

# 1 when a path passes a macro, whose timing rests on a typical view only
proc through_macro {path} {
  foreach pin [$path pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $::macros [get_name [$instance cell]]]} {
      return 1
    }
  }
  return 0
}

proc ps {seconds} {
  format %.5f [expr {$seconds * 1e12}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Setup and hold against the clock edge at its port, data at zero
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_from $port -path_delay min_max \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
        continue
      }
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
      } else {
        set check hold
        set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
      }
      set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $timing [join [list input $name $edge $check [get_name [$end target_clk]] $clock_edge \
        [ps $value] [through_macro [$end path]]] "\t"]
    }
  }
}

# Earliest and latest clock arrival at the register clock pins
set tree [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
          continue
        }
        set key "$clock $side $edge"
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {![dict exists $tree $key] || ($side eq "max") == ($time > [dict get $tree $key])} {
          dict set tree $key $time
        }
      }
      $paths finish
    }
  }
}
dict for {key time} $tree {
  puts $timing [join [list tree {*}$key [ps $time]] "\t"]
}

# Latest and earliest arrival and slew at each output from the clock edge,
# at each external load of the output tables. OpenSTA keeps the parasitics
# reduced for the earlier load after set_load, so the SPEF is read again
# each time.
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set found [dict create]
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time [lindex $key 1]]}]
            if {![dict exists $found $key]
                || ($side eq "max" ? $time > [lindex [dict get $found $key] 0]
                                   : $time < [lindex [dict get $found $key] 0])} {
              dict set found $key [list $time [through_macro $path]]
            }
          }
        }
        $paths finish
        dict for {key value} $found {
          puts $timing [join [list output [get_full_name $port] $edge $side {*}$key $load \
            [ps [lindex $value 0]] [ps [$vertex slew $edge $side]] [lindex $value 1]] "\t"]
        }
      }
    }
  }
}
close $timing

puts "timing_model: $output, $dropped set_driving_cell and set_load lines left out,\
  outputs measured late and early at [llength $loads] loads, [expr {[clock seconds] - $start}] s"
