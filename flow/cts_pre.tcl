# ==========================================================================
# cts_pre.tcl  -  clock gates and the scripted clock trees
# ==========================================================================

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M4 to M7 at 12 to 20 ohm/um
set_wire_rc -clock -layer M5

source [file join $::env(PWB_ROOT) flow cts_gates.tcl]
source [file join $::env(PWB_ROOT) flow cts_tree.tcl]

# The trees are complete here. The stage's own call to the tree builder
# would buffer every clock net again, so it is replaced for this session.
proc ::clock_tree_synthesis {args} {
  puts "cts_pre: clock trees built by cts_tree.tcl, the tree builder is not run"
}
