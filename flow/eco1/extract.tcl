# ==========================================================================
# extract.tcl  -  parasitics of the routed patch
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Extraction runs in a session of its own: a detailed route after it in the
# same session met millions of violations far from the patch
read_db $::env(RESULTS_DIR)/6_0_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_route.spef
