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
# V1 landings of the routed database
# --------------------------------------------------------------------------

# Landings that the source database holds are routed again with the changed
# nets (eco_v1_landings.tcl)
source [file join $::env(PWB_ROOT) flow eco_v1_landings.tcl]
set v1_keepouts {}
lassign [pwb_v1_keepouts $block [pwb_v1_landings $block 23] 5] keepouts landing_nets
lappend v1_keepouts {*}$keepouts
puts "eco: [llength $landing_nets] nets with V1 landings to route again"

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

# Landings that the routing made: each round keeps the router off the cell cut
# beside each one and routes its net again. The keep-outs go once the die has
# none left.
set v1_round 0
while {[llength [set landings [pwb_v1_landings $block 23]]] > 0} {
  incr v1_round
  if {$v1_round > 3} {
    error "eco: V1 landings are left after three rounds"
  }
  global_route -start_incremental
  lassign [pwb_v1_keepouts $block $landings 5] keepouts landing_nets
  lappend v1_keepouts {*}$keepouts
  puts "eco: V1 landing round $v1_round routes [llength $landing_nets] nets again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc_v1_$v1_round.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
}
foreach keepout $v1_keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "eco: [llength $v1_keepouts] V1 keep-outs used in $v1_round rounds after routing, and removed"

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
