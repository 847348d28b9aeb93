# ==========================================================================
# check_views_liberty_pair.tcl  -  late and early models read together
# ==========================================================================

set output $::env(CHECK_OUTPUT)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_liberty -max $::env(CHECK_LATE)
read_liberty -min $::env(CHECK_EARLY)
read_verilog $::env(CHECK_NETLIST)
link_design top

foreach name $::env(CHECK_CLOCKS) {
  create_clock -name $name -period 1000 [get_ports $name]
}
set_load $::env(CHECK_LOAD) [all_outputs]

# With an ideal clock OpenSTA takes the clock tree latency of the model
# out of every clock-to-output arc, so the clocks are propagated as a top
# times them
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# --------------------------------------------------------------------------
# Arrival at every output
# --------------------------------------------------------------------------

set out [open $output.partial w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
        puts $out [join [list arrival $name $edge $side $clock $clock_edge [format %.5f [expr {$time * 1e12}]]] "\t"]
      }
      $paths finish
    }
  }
}
close $out
file rename -force $output.partial $output
