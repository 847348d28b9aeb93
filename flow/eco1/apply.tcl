# ==========================================================================
# apply.tcl  -  flush-by-ASID patch into the routed block
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# --------------------------------------------------------------------------
# Routed 1.0 database
# --------------------------------------------------------------------------

set source_dir $::env(PWB_ECO1_START)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Placement and connections before the patch
# --------------------------------------------------------------------------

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


# --------------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------------

proc is_buffer {inst} {
  return [string match "BUFx*" [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net behind every buffer in front of this one
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tie cells, one for each module and level
set ::tie_nets [dict create]
proc tie_net {kind path} {
  set key "$kind $path"
  if {[dict exists $::tie_nets $key]} {
    return [dict get $::tie_nets $key]
  }
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  set master [find_master [expr {$kind eq "tie0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]]
  set inst [odb::dbInst_create [ord::get_db_block] $master "${prefix}eco1_$kind"]
  set net  [odb::dbNet_create [ord::get_db_block] "${prefix}eco1_${kind}_net"]
  [$inst findITerm [expr {$kind eq "tie0" ? "L" : "H"}]] connect $net
  lappend ::added_cells $inst
  dict set ::tie_nets $key $net
  return $net
}

proc signal_net {signal} {
  set kind [lindex $signal 0]
  switch -- $kind {
    net {
      set net [[ord::get_db_block] findNet [lindex $signal 1]]
    }
    pin {
      set iterm [[find_inst [lindex $signal 1]] findITerm [lindex $signal 2]]
      if {$iterm eq "NULL"} {
        error "eco1: no pin [lindex $signal 1]/[lindex $signal 2]"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $signal 1]]
      set net [$bterm getNet]
      # Inputs are buffered at the port, and logic hangs on the buffer
      set loads [net_loads $net]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    tie0 -
    tie1 {
      set net [tie_net $kind [lindex $signal 1]]
    }
    default {
      error "eco1: signal $signal has no source"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: signal $signal has no net"
  }
  return $net
}

# A net of 1.0 feeds the new logic through a tap buffer placed beside its
# driver. The driver then sees one buffer input more, and the wire to the new
# loads hangs on a patch net that repair may buffer and size, while the cells
# of 1.0 stay as they are.
set ::taps [dict create]
proc load_net {signal} {
  set net [signal_net $signal]
  if {[lindex $signal 0] ni {pin port}} {
    return $net
  }
  if {![dict exists $::taps $net]} {
    set index [dict size $::taps]
    set inst [odb::dbInst_create [ord::get_db_block] [find_master BUFx2_ASAP7_75t_R] "eco1_tap$index"]
    set output [odb::dbNet_create [ord::get_db_block] "eco1_tap${index}_net"]
    if {$inst eq "NULL" || $output eq "NULL"} {
      error "eco1: tap $index already exists"
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lappend ::added_cells $inst
    dict set ::taps $net $inst
  }
  return [[[dict get $::taps $net] findITerm Y] getNet]
}

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

set patch_lines {}
set patch_file [open $::env(PWB_ECO1_PATCH)]
while {[gets $patch_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend patch_lines $line
  }
}
close $patch_file

set ::added_cells {}
set new_flops     {}
set touched_nets  {}

# Nets
foreach line $patch_lines {
  if {[lindex $line 0] eq "net"} {
    if {[odb::dbNet_create $block [lindex $line 1]] eq "NULL"} {
      error "eco1: net [lindex $line 1] already exists"
    }
  }
}

# Cells of the cones
foreach line $patch_lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name already exists"
  }
  foreach {pin signal} $pins {
    [$inst findITerm $pin] connect [load_net $signal]
  }
  lappend ::added_cells $inst
}

# New registers as scan flops, like flow/scan_insert.tcl
foreach line $patch_lines {
  if {[lindex $line 0] ne "flop"} {
    continue
  }
  lassign $line - name master data output clock
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "eco1: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master "SDFHx${drive}_ASAP7_75t_${vt}"] $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name already exists"
  }
  [$inst findITerm D] connect [load_net $data]
  [$inst findITerm QN] connect [signal_net $output]
  lappend ::added_cells $inst
  lappend new_flops [list $inst $clock]
}

# Pins that take the new logic. A pin that repair swapped with another
# input of its cell is found by the signal that it still carries.
set reconnected 0
foreach line $patch_lines {
  if {[lindex $line 0] ne "reconnect"} {
    continue
  }
  lassign $line - inst_name pin signal expected
  set net [signal_net $signal]
  if {$inst_name eq "port"} {
    set bterm  [$block findBTerm $pin]
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      error "eco1: output $pin has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst  [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: no pin $inst_name/$pin"
    }
    if {[lindex $expected 0] ne "unknown" && [$iterm getNet] ne "NULL" &&
        ![catch {signal_net $expected} expected_net]} {
      set wanted [root_net $expected_net]
      if {[root_net [$iterm getNet]] ne $wanted} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [root_net [$other getNet]] eq $wanted} {
            puts "eco1: [$inst getName]/$pin was swapped with [[$other getMTerm] getName]"
            set iterm $other
            break
          }
        }
      }
    }
  }
  set old_net [$iterm getNet]
  if {$old_net eq $net} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} {
    lappend touched_nets [$old_net getName]
  }
  incr reconnected
}
# Taps with many loads get a stronger buffer
dict for {net tap} $::taps {
  if {[llength [net_loads [[$tap findITerm Y] getNet]]] > 8} {
    $tap swapMaster [find_master BUFx4f_ASAP7_75t_R]
  }
}

puts "eco1: [expr {[llength $::added_cells] - [llength $new_flops]}] cells and [llength $new_flops] registers added, [dict size $::taps] of them taps, $reconnected pins reconnected"

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# Cells whose outputs reach no load any more are removed, and their inputs
# are looked at again. Registers, clock gates and macros stay.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} {
    return 0
  }
  return [expr {![regexp {^(SDFH|DFF|ICG|DHL|DLL|TAPCELL|DECAP|FILLER)} [$master getName]]}]
}

set removed {}
# Nets go by name, since a net may be gone by the time it is looked at
set pending $touched_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![is_logic $inst]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend pending {*}$inputs
}
puts "eco1: [llength $removed] dead cells removed"

set removed_file [open $report/eco1_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  lassign $entry name master x y
  puts $removed_file [format "%-60s %-24s %9.3f %9.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $removed_file

# --------------------------------------------------------------------------
# Placement of new cells
# --------------------------------------------------------------------------

# Each new cell starts at the centre of its loads, then moves to the centre
# of the pins on its nets a few times over, while every other cell stays.
set ::position [dict create]
proc pin_position {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
    return [inst_centre $inst]
  }
  return ""
}

# Nets of more than 32 pins (reset, enables) tell little about a place and
# are left out
proc pin_centre {inst loads_only} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 32} {
      continue
    }
    if {$loads_only && ![$iterm isOutputSignal]} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set pins 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set xy [pin_position $other]
      if {$xy ne ""} {
        set net_x [expr {$net_x + [lindex $xy 0]}]
        set net_y [expr {$net_y + [lindex $xy 1]}]
        incr pins
      }
    }
    if {$pins} {
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set tap_cells [dict create]
dict for {net tap} $::taps {
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set ::position $tap [inst_centre [$driver getInst]]
    dict set tap_cells $tap 1
  }
}

for {set round 0} {$round < 12} {incr round} {
  foreach inst $::added_cells {
    if {[dict exists $tap_cells $inst]} {
      continue
    }
    set xy [pin_centre $inst [expr {$round == 0}]]
    if {$xy eq "" && $round > 0} {
      set xy [pin_centre $inst 0]
    }
    if {$xy ne ""} {
      dict set ::position $inst $xy
    }
  }
}

set core [$block getCoreArea]
foreach inst $::added_cells {
  if {![dict exists $::position $inst]} {
    error "eco1: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $::position $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cells of 1.0 are locked, so that only new cells move
set added_names [dict create]
foreach inst $::added_cells {
  dict set added_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
check_placement -verbose

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0.0
foreach inst $::added_cells {
  set moved [expr {max($moved, [distance [dict get $::position $inst] [inst_centre $inst]])}]
}
puts [format "eco1: new cells legalized at most %.2f um from their estimate" [expr {$moved / $dbu}]]

# --------------------------------------------------------------------------
# Clocks of new registers
# --------------------------------------------------------------------------

# Walks from a clock net back through clock gates and buffers to the port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Leaves of the existing tree are found by what they drive, not by name: a
# buffer whose net clocks registers. Each leaf takes at most four new
# registers, so that its load and the tree's balance change little.
set leaf_extra 4
set new_flop_names [dict create]
foreach entry $new_flops {
  dict set new_flop_names [[lindex $entry 0] getName] 1
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $new_flop_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  dict set leaves $net [list [$driver getInst] [clock_port $net] 0]
}

# A gated register takes the nearest of its RTL clock gate and that gate's
# clones, which share its enable
proc gate_copies {gate} {
  set enable [[$gate findITerm ENA] getNet]
  set copies {}
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "ENA" && [[$inst getMaster] getName] eq [[$gate getMaster] getName]} {
      lappend copies $inst
    }
  }
  return $copies
}

set clock_file [open $report/eco1_registers.txt w]
set flop_domains {}
foreach entry $new_flops {
  lassign $entry inst clock
  set here [inst_centre $inst]
  set best ""
  switch -- [lindex $clock 0] {
    gate {
      foreach candidate [gate_copies [find_inst [lindex $clock 1]]] {
        set gap [distance $here [inst_centre $candidate]]
        if {$best eq "" || $gap < $best_gap} {
          set best_net [[$candidate findITerm GCLK] getNet]
          set best $candidate
          set best_gap $gap
        }
      }
    }
    clock {
      dict for {net leaf} $leaves {
        lassign $leaf driver domain added
        if {$domain ne [lindex $clock 1] || $added >= $leaf_extra} {
          continue
        }
        set gap [distance $here [inst_centre $driver]]
        if {$best eq "" || $gap < $best_gap} {
          set best_net $net
          set best $driver
          set best_gap $gap
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no clock source with room for [$inst getName] ($clock)"
  }
  [$inst findITerm CLK] connect $best_net
  if {[dict exists $leaves $best_net]} {
    set leaf [dict get $leaves $best_net]
    dict set leaves $best_net [lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]]
  }
  set domain [clock_port $best_net]
  lappend flop_domains [list $inst $domain]
  puts $clock_file [format "%-60s %-40s %-8s %7.1f um" [$inst getName] [$best_net getName] $domain \
    [expr {double($best_gap) / $dbu}]]
}
close $clock_file

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The next scan input after a net, through hold and repair buffers
proc next_link {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach bterm [[$output getNet] getBTerms] {
          if {[string match "scan_out*" [$bterm getName]]} {
            return $iterm
          }
        }
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Chain members in order, the chain of every flop and the clock of each chain
set chain_of [dict create]
set chain_lengths {}
set chain_domain {}
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set link [next_link [$scan_in getNet]]
  set length 0
  set domain ""
  while {$link ne "" && [[$link getMTerm] getName] eq "SI"} {
    set flop [$link getInst]
    dict set chain_of $flop $chain
    incr length
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    set link [next_link [[$flop findITerm QN] getNet]]
  }
  if {$link eq ""} {
    error "eco1: scan chain $chain does not reach its scan_out buffer"
  }
  lappend chain_lengths $length
  lappend chain_domain $domain
}
puts "eco1: [llength $chain_lengths] scan chains of lengths $chain_lengths before the patch"

# Each new register goes in after the nearest flop of a chain of its clock,
# and takes that flop's scan enable. A chain takes new registers only up to
# the even share of its clock's flops, so the chains stay balanced.
set chain_limit [dict create]
foreach domain [lsort -unique $chain_domain] {
  set flops 0
  set count 0
  foreach length $chain_lengths chain_clock $chain_domain {
    if {$chain_clock eq $domain} {
      incr flops $length
      incr count
    }
  }
  foreach entry $flop_domains {
    if {[lindex $entry 1] eq $domain} {
      incr flops
    }
  }
  dict set chain_limit $domain [expr {($flops + $count - 1) / $count}]
}

set scan_file [open $report/eco1_scan.txt w]
foreach entry $flop_domains {
  lassign $entry inst domain
  if {![dict exists $chain_limit $domain]} {
    error "eco1: no scan chain is clocked by $domain for [$inst getName]"
  }
  set here [inst_centre $inst]
  set best ""
  dict for {flop chain} $chain_of {
    if {[lindex $chain_domain $chain] ne $domain || [lindex $chain_lengths $chain] >= [dict get $chain_limit $domain]} {
      continue
    }
    set gap [distance $here [inst_centre $flop]]
    if {$best eq "" || $gap < $best_gap} {
      set best $flop
      set best_gap $gap
    }
  }
  set link [next_link [[$best findITerm QN] getNet]]
  set link_net [$link getNet]
  $link disconnect
  [$inst findITerm SI] connect $link_net
  $link connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain [dict get $chain_of $best]
  dict set chain_of $inst $chain
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  puts $scan_file [format "%-60s chain %d after %-60s %7.1f um" [$inst getName] $chain [$best getName] \
    [expr {double($best_gap) / $dbu}]]
}
close $scan_file
puts "eco1: scan chain lengths $chain_lengths"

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
puts "eco1: $changed_nets nets to route"

global_route -end_incremental
global_connect

set added_file [open $report/eco1_added.txt w]
foreach inst $::added_cells {
  lassign [$inst getLocation] x y
  puts $added_file [format "%-60s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $added_file

orfs_write_db $::env(RESULTS_DIR)/6_0_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_patch.sdc
