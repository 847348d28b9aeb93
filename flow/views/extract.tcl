# ==========================================================================
# extract.tcl  -  parasitics of the routed block by OpenRCX
# ==========================================================================

set output $::env(VIEWS_OUTPUT)
set start  [clock seconds]

read_db $::env(VIEWS_DATABASE)

# --------------------------------------------------------------------------
# Routing present
# --------------------------------------------------------------------------

# OpenRCX only warns about nets without routing (RCX-0107) and leaves them
# out of the SPEF, and the session still ends without an error.
set signal_nets 0
set unrouted    0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "extract: $unrouted of $signal_nets signal nets in $::env(VIEWS_DATABASE) have no routing; extraction needs the routed database"
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

write_spef $output.partial
file rename -force $output.partial $output

puts "extract: $output, $signal_nets nets, [expr {[clock seconds] - $start}] s"
