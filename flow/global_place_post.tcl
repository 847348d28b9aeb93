# ==========================================================================
# global_place_post.tcl  -  scan chains and checks after global placement
# ==========================================================================

source [file join $::env(PWB_ROOT) flow scan_stitch.tcl]
source [file join $::env(PWB_ROOT) flow place_checks.tcl]
