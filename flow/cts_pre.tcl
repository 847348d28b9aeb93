# ==========================================================================
# cts_pre.tcl  -  clock wire model and macro clock pins before the tree
# ==========================================================================

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M5 and M6 at 12 to 19 ohm/um. With the stock figure the tree builder sizes
# for wires three times too resistive and over-buffers the tree.
set_wire_rc -clock -layer M5

# The tree builder puts every macro clock pin on a macro tree of its own,
# balanced coarsely against the register tree. The 20 macro clock pins are
# taken off the clock net here, and cts_post.tcl hangs each of them on the
# register-tree leaf nearest to it, so that the macros are clocked with
# their neighbouring flops.
set ::pwb_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [get_full_name $pin] has no net"
    }
    lappend ::pwb_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::pwb_macro_clock_pins] != 20} {
  error "expected 20 macro clock pins, found [llength $::pwb_macro_clock_pins]"
}
puts "cts_pre: took [llength $::pwb_macro_clock_pins] macro clock pins off their clock nets"

source [file join $::env(PWB_ROOT) flow cts_gates.tcl]
