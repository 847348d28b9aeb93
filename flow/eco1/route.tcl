# ==========================================================================
# route.tcl  -  detailed route of the patched block
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_patch.odb
read_sdc $::env(RESULTS_DIR)/6_0_patch.sdc
source [file join $::env(PWB_ROOT) flow eco1 detail_route.tcl]

set block [ord::get_db_block]

# V1 landings of the start database
global_route -start_incremental
lassign [pwb_v1_keepouts $block [pwb_v1_landings $block 23] 5] keepouts landing_nets
puts "eco1: [llength $landing_nets] nets with V1 landings to route again"
global_route -end_incremental

eco1_route $block 6_0_route $keepouts

check_antennas -report_file $::env(REPORTS_DIR)/6_0_route_antennas.log
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_0_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_route.sdc
