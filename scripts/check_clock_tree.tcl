# ==========================================================================
# check_clock_tree.tcl  -  clk arrival at every sink, slow corner
# ==========================================================================

foreach library $::env(PWB_CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(PWB_CLOCK_DATABASE)

# ==========================================================================
# Clock and corner
# ==========================================================================

create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Late arrivals carry the 5% on-chip variation of the slow corner
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

if {$::env(PWB_CLOCK_SPEF) ne ""} {
  read_spef $::env(PWB_CLOCK_SPEF)
  puts "PARASITICS spef $::env(PWB_CLOCK_SPEF)"
} else {
  source $::env(PWB_CLOCK_RC)
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# ==========================================================================
# Arrivals
# ==========================================================================

# The clk pin is driven by the BUFx2 of the constraints. Its delay, a few
# picoseconds, is counted into insertion, because openroad cannot trade a
# driving cell for a plain transition within one session.
set port_pin [sta::get_port_pin [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Pin properties read the timing graph without building it, and openroad
# crashes on a graph that does not exist yet.
report_worst_slack -max
puts "PORT [get_property $port_pin arrival_max_rise]"

foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $names clk] >= 0} {
    puts "SINK $cell [get_property $pin arrival_max_rise] [get_full_name $pin]"
  } else {
    puts "OTHER $cell [join $names ,] [get_full_name $pin]"
  }
}

puts "DONE"
