# ==========================================================================
# timing_model.tcl  -  Liberty model of the block at one corner
# ==========================================================================

set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
set start  [clock seconds]

# Only the corner's own Liberty is read. With several corners in one
# session, the fast model takes the slow clock-to-output and hides hold
# misses at the top.
source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# --------------------------------------------------------------------------
# Constraints without driving cells
# --------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than flat timing. The SDC is read
# without its set_driving_cell lines.
set source [open $::env(VIEWS_SDC)]
set kept    {}
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $source
if {[string match "*set_driving_cell*" [join $kept "\n"]]} {
  error "timing_model: $::env(VIEWS_SDC) sets a driving cell in a form that this script does not remove"
}

set sdc [file join [pwd] pwb_func_$corner.sdc]
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file

# Function mode holds the scan pins low only when PWB_SCAN_FREE is absent
unset -nocomplain ::env(PWB_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

write_timing_model -library_name pwb_func_$corner -cell_name pwb $output.partial
file rename -force $output.partial $output

puts "timing_model: $output, $dropped set_driving_cell lines left out, [expr {[clock seconds] - $start}] s"
