# ==========================================================================
# scan_insert.tcl  -  swap flops for scan flops, enable from scan_enable
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ==========================================================================
# Synchronizer instances
# ==========================================================================

# The synchronizers stay plain flops. Their instance paths come from the
# module hierarchy of the synthesized netlist.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set children [dict create]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> name]} {
    set module $name
  } elseif {$module ne "" && [regexp {^\s+\\?(pwb_\S+)\s+\\?(\S+)\s+\($} $line -> child instance]} {
    dict lappend children $module [list $child $instance]
  }
}
close $netlist

set ::scan_sync_paths {}
set pending [list [list $::env(DESIGN_NAME) ""]]
while {[llength $pending]} {
  lassign [lindex $pending 0] module path
  set pending [lrange $pending 1 end]
  if {![dict exists $children $module]} {
    continue
  }
  foreach entry [dict get $children $module] {
    lassign $entry child instance
    set child_path [expr {$path eq "" ? $instance : "$path/$instance"}]
    if {[regexp {^pwb_(reset_)?sync\$} $child]} {
      lappend ::scan_sync_paths $child_path
    } else {
      lappend pending [list $child $child_path]
    }
  }
}
if {[llength $::scan_sync_paths] == 0} {
  error "scan_insert: no synchronizer instance found in the netlist"
}

proc scan_is_sync {name} {
  foreach path $::scan_sync_paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# ==========================================================================
# Flop swap
# ==========================================================================

set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_insert: scan_enable drives no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[string match "DFF*" $master_name] || [string match "DHL*" $master_name] || [string match "DLL*" $master_name]} {
      error "scan_insert: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  if {[scan_is_sync $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "scan_insert: no scan twin for $master_name"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# ==========================================================================
# Clock gate test enables
# ==========================================================================

set gates 0
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
      error "scan_insert: clock gate [$inst getName] has SE off scan_enable"
    }
    incr gates
  }
}

puts "scan_insert: $swapped flops swapped for SDFH, $kept synchronizer flops kept, $gates clock gates on scan_enable"
