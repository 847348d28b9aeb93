# ==========================================================================
# report.tcl  -  slack and patched paths of a routed database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set result_dir $::env(PWB_ECO1_REPORT)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $result_dir/6_final.odb
read_sdc $result_dir/6_final.sdc
source [file join $::env(PWB_ROOT) flow derates.tcl]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/6_final.spef
}

# --------------------------------------------------------------------------
# Whole block
# --------------------------------------------------------------------------

puts "eco1 report: $result_dir"
puts "eco1 report: setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "eco1 report: hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# --------------------------------------------------------------------------
# Registers and pins that the patch drives
# --------------------------------------------------------------------------

# The endpoints that the patch reconnects and the registers that it adds,
# looked up in this database, so that 1.0 and 1.1 report the same paths
# where both have them
set block [ord::get_db_block]
set endpoints {}
set patch_file [open $::env(PWB_ECO1_PATCH)]
while {[gets $patch_file line] >= 0} {
  switch -- [lindex $line 0] {
    reconnect {
      set inst [$block findInst [lindex $line 1]]
      if {$inst ne "NULL"} {
        lappend endpoints [$inst findITerm [lindex $line 2]]
      }
    }
    flop {
      set inst [$block findInst [lindex $line 1]]
      if {$inst ne "NULL"} {
        lappend endpoints [$inst findITerm D]
      }
    }
  }
}
close $patch_file

set pins {}
foreach iterm $endpoints {
  lappend pins {*}[get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
puts "eco1 report: [llength $pins] patched endpoints in this database"

if {[llength $pins]} {
  puts "eco1 report: worst setup path to a patched endpoint, slow corner"
  report_checks -path_delay max -corner slow -to $pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  puts "eco1 report: worst hold path to a patched endpoint, fast corner"
  report_checks -path_delay min -corner fast -to $pins -digits 1

  puts "eco1 report: slack of each patched endpoint"
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "eco1 endpoint %-64s setup %8s hold %8s" [get_full_name $pin] \
      [format "%.1f" $setup] [format "%.1f" $hold]]
  }
}

# --------------------------------------------------------------------------
# Tag macro read data
# --------------------------------------------------------------------------

# The by-ASID sweep's compare is a second load on the tag macros' read data,
# beside the page-walk cache hit compare of 1.0
set tag_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    lappend tag_outputs {*}[get_pins -quiet "[$inst getName]/rd_out*"]
  }
}
puts "eco1 report: [llength $tag_outputs] tag macro read data pins"
if {[llength $tag_outputs]} {
  puts "eco1 report: worst setup path from the tag macros' read data, slow corner"
  report_checks -path_delay max -corner slow -through $tag_outputs -fields {slew cap fanout} -digits 1
}

# --------------------------------------------------------------------------
# Layout around the patch
# --------------------------------------------------------------------------

# The box of each module's new cells, from the patch session's list, grown
# by 5 um, and the cell area that each database places in it
set dbu [$block getDbUnitsPerMicron]
set regions [dict create]
set added_file [open $::env(REPORTS_DIR)/eco1_added.txt]
while {[gets $added_file line] >= 0} {
  set fields [split [regsub -all {\s+} [string trim $line] " "]]
  if {[llength $fields] != 4} {
    continue
  }
  lassign $fields name - x y
  set module [expr {[string first "/" $name] < 0 ? "top" : [lindex [split $name "/"] 0]}]
  if {![dict exists $regions $module]} {
    dict set regions $module [list 1e9 1e9 -1e9 -1e9]
  }
  lassign [dict get $regions $module] x0 y0 x1 y1
  dict set regions $module [list [expr {min($x0, $x - 5.0)}] [expr {min($y0, $y - 5.0)}] \
    [expr {max($x1, $x + 5.0)}] [expr {max($y1, $y + 5.0)}]]
}
close $added_file

dict for {module region} $regions {
  lassign $region x0 y0 x1 y1
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
    }
  }
  puts [format "eco1 layout %-14s box %7.1f %7.1f %7.1f %7.1f um, %5d cells, %6.1f%% of the box" \
    $module $x0 $y0 $x1 $y1 $cells [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
