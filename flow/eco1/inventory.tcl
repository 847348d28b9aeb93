# ==========================================================================
# inventory.tcl  -  instance names and masters of the 1.0 database
# ==========================================================================

read_db $::env(ECO1_DATABASE)

set out [open $::env(ECO1_INVENTORY) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
