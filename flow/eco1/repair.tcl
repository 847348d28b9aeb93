# ==========================================================================
# repair.tcl  -  timing repair of the routed ECO block
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# --------------------------------------------------------------------------
# Routed database and its parasitics
# --------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_route.odb
read_sdc $::env(RESULTS_DIR)/6_0_route.sdc
source [file join $::env(PWB_ROOT) flow layer_rc.tcl]
source [file join $::env(PWB_ROOT) flow derates.tcl]
set_propagated_clock [all_clocks]

# Parasitics of the routed patch, read for each corner, so that hold at the
# fast corner is judged on the routed wires too
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_route.spef
}

puts "eco1: routed patch, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Placement and connections before the repair
# --------------------------------------------------------------------------

set block [ord::get_db_block]

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signature_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signature_before [$net getName] [net_signature $net]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_design -verbose

repair_timing -setup -setup_margin $::env(PWB_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(PWB_ECO_HOLD_MARGIN) -verbose

# A 1.0 cell that timing repair widened goes back to its own master, since
# legalization would move it off its frozen site. Holding the 1.0 cells
# dont_touch instead stopped repair_timing with ODB-0370 when it rebuffered
# a clock-gate enable. Swaps of the same width, Vt swaps among them, stay.
set patch_cells [dict create]
set added_file [open $::env(REPORTS_DIR)/eco1_added.txt r]
foreach line [split [read $added_file] "\n"] {
  if {[regexp {^(\S+)} $line - name]} {
    dict set patch_cells $name 1
  }
}
close $added_file

set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict exists $patch_cells $name]} {
    continue
  }
  set master [[ord::get_db] findMaster [lindex [dict get $placed_before $name] 0]]
  if {[[$inst getMaster] getWidth] > [$master getWidth]} {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco1: $restored widened cells of 1.0 back on their own masters"

puts "eco1: after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------

# Cells that kept their width, Vt swaps included, are locked in place, so
# that only new and upsized cells move
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    continue
  }
  lassign [dict get $placed_before $name] master location status
  set width [[[ord::get_db] findMaster $master] getWidth]
  if {$width == [[$inst getMaster] getWidth] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}

detailed_placement
check_placement -verbose

foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# V1 landings of the routed patch
# --------------------------------------------------------------------------

source [file join $::env(PWB_ROOT) flow eco1 detail_route.tcl]
lassign [pwb_v1_keepouts $block [pwb_v1_landings $block 23] 5] keepouts landing_nets
puts "eco1: [llength $landing_nets] nets with V1 landings to route again"

# --------------------------------------------------------------------------
# Wires of changed nets
# --------------------------------------------------------------------------

set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signature_before $name] &&
      [dict get $signature_before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed_nets
}
puts "eco1: $changed_nets nets to route again"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

global_route -end_incremental
eco1_route $block 6_0_repair $keepouts

check_antennas -report_file $::env(REPORTS_DIR)/6_0_repair_antennas.log
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
