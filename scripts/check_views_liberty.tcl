# ==========================================================================
# check_views_liberty.tcl  -  flat port timing of the routed block
# ==========================================================================

set output $::env(CHECK_OUTPUT)
set start  [clock seconds]

source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)

# The model is written without driving cells, so the flat timing is taken
# the same way. The load of the block's constraints stays.
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$dropped == 0 || [string match "*set_driving_cell*" $text]} {
  error "check_views_liberty: $::env(CHECK_SDC) sets driving cells in a form that this script does not remove"
}
set sdc [file join [pwd] flat.sdc]
set file [open $sdc w]
puts $file $text
close $file

cd $::env(CHECK_ROOT)
unset -nocomplain ::env(PWB_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
sta::worst_slack_cmd max

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# Macros by master, since the database escapes the brackets of instance
# names and the timer does not
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
if {[dict size $macros] == 0} {
  error "check_views_liberty: no macros in the database"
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

set out [open $output.partial w]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $out "port\t$name\t$direction"
}

# --------------------------------------------------------------------------
# Clock pins
# --------------------------------------------------------------------------

foreach name $clock_ports {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.e+]+)(?:-([0-9.e+]+))?} $report -> low high]} {
    error "check_views_liberty: no total capacitance for $name in\n$report"
  }
  if {$high eq ""} {
    set high $low
  }
  puts $out "clock\t$name\t$high"
}

# --------------------------------------------------------------------------
# Inputs: setup and hold at the port
# --------------------------------------------------------------------------

# With the data at the port at time zero and an ideal clock edge at the
# clock port, setup is data delay - capture clock latency + library setup,
# and hold is capture clock latency + library hold - data delay.
set inputs 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in $clock_ports} {
    continue
  }
  incr inputs
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_from $port -path_delay min_max \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
        continue
      }
      set path  [$end path]
      set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$delay - $latency + [$end margin]}]
      } else {
        set check hold
        set value [expr {$latency + [$end margin] - $delay}]
      }
      set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $out [join [list input $name $edge $check [get_name [$end target_clk]] $clock_edge \
        [ps $value] [through_macro $path]] "\t"]
    }
  }
}

# --------------------------------------------------------------------------
# Outputs: clock to output
# --------------------------------------------------------------------------

# Every path at the output pin, late and early, from the edge of the clock
# at its port
set outputs 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  incr outputs
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set found [dict create]
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
        set key [list $clock $clock_edge]
        if {![dict exists $found $key] || ($side eq "max" ? $time > [lindex [dict get $found $key] 0]
                                                          : $time < [lindex [dict get $found $key] 0])} {
          dict set found $key [list $time [through_macro $path]]
        }
      }
      $paths finish
      dict for {key value} $found {
        puts $out [join [list output $name $edge $side {*}$key [ps [lindex $value 0]] [lindex $value 1]] "\t"]
      }
    }
  }
}

close $out
file rename -force $output.partial $output
puts "check_views_liberty: $inputs inputs, $outputs outputs, [expr {[clock seconds] - $start}] s"
