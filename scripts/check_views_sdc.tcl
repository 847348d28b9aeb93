# ==========================================================================
# check_views_sdc.tcl  -  hand-off netlist timed with the plain SDC
# ==========================================================================

set output $::env(CHECK_OUTPUT)

source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design pwb
read_spef $::env(CHECK_SPEF)

# --------------------------------------------------------------------------
# Constraints and timing
# --------------------------------------------------------------------------

puts "check_views_sdc: read_sdc begins"
read_sdc $::env(CHECK_SDC)
sta::redirect_string_begin
check_setup
set findings [sta::redirect_string_end]

set file [open $output.partial w]
foreach line [split [string trim $findings] "\n"] {
  puts $file "check_setup\t$line"
}
foreach {check side} {setup max hold min} {
  puts $file [join [list slack $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]] "\t"]
}

# Whether the worst path passes a macro, which has a typical view only
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
if {![llength $macros]} {
  error "check_views_sdc: no macros in $::env(CHECK_NETLIST)"
}
foreach {check side} {setup max hold min} {
  set through 0
  set end [lindex [sta::find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 \
                     -endpoint_path_count 1] 0]
  foreach pin [[$end path] pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [get_name [$instance cell]] in $macros} {
      set through 1
    }
  }
  puts $file "worst\t$check\t$through"
}
close $file
file rename -force $output.partial $output
puts "check_views_sdc: timing ends"
