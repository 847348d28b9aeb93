# ==========================================================================
# eco_timing.tcl  -  timing repair on the routed block
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# --------------------------------------------------------------------------
# Routed database and its parasitics
# --------------------------------------------------------------------------

set source_dir $::env(PWB_ECO_SOURCE)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
# Nets that the repair changes are estimated from their global route, with
# the wire RC fitted to extraction (the platform's values read 7 to 29% low
# in capacitance)
source [file join $::env(PWB_ROOT) flow layer_rc.tcl]
source [file join $::env(PWB_ROOT) flow derates.tcl]
set_propagated_clock [all_clocks]

# The final report reads the extracted parasitics once for both corners.
# Each corner reads them here, so that hold at the fast corner is judged on
# the routed wires too.
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

puts "eco: before repair"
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

# Repair trims what the detailed route lost against the global route's
# estimate
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_design -verbose
repair_timing -setup -setup_margin $::env(PWB_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(PWB_ECO_HOLD_MARGIN) -verbose

puts "eco: after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move and the routing of the rest stays valid.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    continue
  }
  lassign [dict get $placed_before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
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
# Cells moved for sign-off DRC
# --------------------------------------------------------------------------

# The router's V1 on the CLK pin of this clock-gate clone stood corner to
# corner with a V1 inside the cell's layout (V1.S.2, run signoff_7a1b1f9),
# under a rule that the technology LEF does not hold. Moving the cell by one
# site to a free side gives its pins new access points, and its nets are
# routed again below.
set drc_cells [list {u_merge_table/g_entry\[1\].u_clock_gate/u_cell_clone8}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc eco_side_free {block inst x_min x_max} {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

foreach name $drc_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[eco_side_free $block $inst [$box xMax] [expr {[$box xMax] + $site_width}]]} {
    set step $site_width
  } elseif {[eco_side_free $block $inst [expr {[$box xMin] - $site_width}] [$box xMin]]} {
    set step [expr {-$site_width}]
  } else {
    error "eco: no free site beside $name"
  }
  $inst setLocation [expr {$x + $step}] $y
  puts "eco: $name moved by [expr {double($step) / [$block getDbUnitsPerMicron]}] um"
}
check_placement -verbose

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
puts "eco: $changed_nets nets to route again"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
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
