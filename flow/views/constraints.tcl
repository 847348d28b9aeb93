# ==========================================================================
# constraints.tcl  -  block constraints resolved at one mode and corner
# ==========================================================================

set source_sdc $::env(VIEWS_SDC)
set output     $::env(VIEWS_OUTPUT)
set start      [clock seconds]

source [file join $::env(FLOW_HOME) platforms asap7 liberty_suppressions.tcl]
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# --------------------------------------------------------------------------
# Recorded commands
# --------------------------------------------------------------------------

# Every SDC command that the block's constraints may call. Each call is kept
# with the objects that it received, so that the Tcl around it (variables,
# filters, the port budget helper) is resolved by the timer itself.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_clock_gating_check set_case_analysis set_logic_zero set_logic_one
  set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_sense set_ideal_network
  set_data_check set_min_pulse_width set_max_time_borrow group_path set_units
}
set other_commands {set source if}

set recording 0
set reference_pins [dict create]

foreach name $sdc_commands {
  set origin [namespace origin ::$name]
  set real   [namespace qualifiers $origin]::views_real_$name
  if {$origin ne "::$name"} {
    rename ::$name {}
    interp alias {} ::$name {} $origin
  }
  rename $origin $real
  interp alias {} $origin {} record_call $name $real
}

# The helper returns '-clock CLOCK -reference_pin PIN'. The pin is kept by
# clock, so that the view can name the register that fits every corner.
proc record_reference {real clock} {
  set words [uplevel 1 [list $real $clock]]
  if {[llength $words] == 4 && [lindex $words 2] eq "-reference_pin"} {
    dict set ::reference_pins [lindex $words 3] [lindex $words 1]
  }
  return $words
}

# --------------------------------------------------------------------------
# Constraints, one command at a time
# --------------------------------------------------------------------------

# Sign-off reads the constraints from the project's root with the tree
# built and without PWB_SCAN_FREE, which only the flow sets
cd $::env(VIEWS_ROOT)
unset -nocomplain ::env(PWB_SCAN_FREE)
set ::clock_tree_built 1

set file [open $source_sdc]
set text [read $file]
close $file
set lines [split $text "\n"]

proc first_word {command} {
  regexp {^\s*(\S+)} $command -> name
  return $name
}

proc check_words {command} {
  set name [first_word $command]
  if {$name eq "if"} {
    if {[llength $command] != 3} {
      error "constraints: $::source_sdc: only a plain 'if {condition} {body}' is resolved"
    }
    foreach inner [split_commands [lindex $command 2]] {
      check_words [lindex $inner 2]
    }
  } elseif {$name ni $::sdc_commands && $name ni $::other_commands} {
    error "constraints: $::source_sdc: command '$name' is not resolved by this script"
  }
}

# {first last text} of each command in a script, lines counted from 1
proc split_commands {script} {
  set commands {}
  set pending  {}
  set first    0
  set number   0
  foreach line [split $script "\n"] {
    incr number
    if {$pending eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set first $number
      set pending $line
    } else {
      append pending "\n" $line
    }
    if {[info complete $pending]} {
      lappend commands [list $first $number $pending]
      set pending {}
    }
  }
  if {$pending ne ""} {
    error "constraints: $::source_sdc: incomplete command from line $first"
  }
  return $commands
}

# Each command gets a marker on its own first line, so that the file keeps
# its line numbers, and is sourced as read_sdc would. OpenSTA looks up the
# sourcing file and line of every exception, and reads the text of every
# calling frame as a list on the way, so no caller may hold '{*}' or
# braces followed by other characters.
set commands [split_commands $text]
set marked   $lines
set index    0
foreach command $commands {
  lassign $command first last script
  check_words $script
  lset marked [expr {$first - 1}] "views_block $index; [lindex $lines [expr {$first - 1}]]"
  incr index
}

set block_calls [dict create]
proc views_block {index} {
  set ::recording 1
  set ::block $index
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::views_real_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::views_real_at_mean_arrival
    interp alias {} ::at_mean_arrival {} record_reference ::views_real_at_mean_arrival
  }
}
proc record_call {name real args} {
  if {$::recording} {
    dict lappend ::block_calls $::block [list $name $args]
  }
  uplevel 1 [linsert $args 0 $real]
}

set marked_sdc [file join [file dirname $output] [file tail $source_sdc].marked]
set file [open $marked_sdc w]
puts -nonewline $file [join $marked "\n"]
close $file
source $marked_sdc
set recording 0

# What the helper sets itself is not kept. The view states it plainly.
set blocks {}
set index  0
foreach command $commands {
  lassign $command first last script
  set kind  [first_word $script]
  set calls {}
  if {[dict exists $block_calls $index]} {
    set calls [dict get $block_calls $index]
  }
  if {$kind eq "set" && [regexp {\[\s*at_mean_arrival\s+(\S+)\s*\]} $script -> clock]} {
    set kind [list reference $clock]
    set calls {}
  }
  lappend blocks [list $first $last $kind $calls]
  incr index
}

# --------------------------------------------------------------------------
# Rendering
# --------------------------------------------------------------------------

set bus_bits [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
    dict lappend bus_bits $base $bit
  }
}

proc brace {names} {
  return "\{[join $names { }]\}"
}

# Ports of a whole bus become one pattern, which every timer reads
proc port_names {ports} {
  set bits  [dict create]
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      lappend names $name
    }
  }
  dict for {base list} $bits {
    if {[lsort -integer -unique $list] eq [lsort -integer -unique [dict get $::bus_bits $base]]} {
      lappend names "$base\[*\]"
    } else {
      foreach bit [lsort -integer -unique $list] {
        lappend names "$base\[$bit\]"
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc render_objects {objects} {
  set types [lsort -unique [lmap object $objects {regsub {^_[0-9a-f]+_p_} $object {}}]]
  if {[llength $types] != 1} {
    error "constraints: objects of several types in one argument: $types"
  }
  switch [lindex $types 0] {
    Port {
      return "\[get_ports [brace [port_names $objects]]\]"
    }
    Pin {
      if {[llength $objects] == 1 && [dict exists $::reference_pins $objects]} {
        return "@[dict get $::reference_pins $objects]@"
      }
      return "\[get_pins [brace [lsort -dictionary [lmap object $objects {get_full_name $object}]]]\]"
    }
    Clock {
      return "\[get_clocks [brace [lmap object $objects {get_name $object}]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [brace [lsort -dictionary [lmap object $objects {get_full_name $object}]]]\]"
    }
    Instance {
      return "\[get_cells [brace [lsort -dictionary [lmap object $objects {get_full_name $object}]]]\]"
    }
    Net {
      return "\[get_nets [brace [lsort -dictionary [lmap object $objects {get_full_name $object}]]]\]"
    }
    default {
      error "constraints: no SDC form for [lindex $types 0] objects"
    }
  }
}

proc render_call {call} {
  lassign $call name words
  set rendered [list $name]
  foreach word $words {
    if {[llength $word] > 0 && [llength [lsearch -all -inline -not -regexp $word {^_[0-9a-f]+_p_\w+$}]] == 0} {
      lappend rendered [render_objects $word]
    } elseif {[regexp {^[-\w.*/]+$} $word]} {
      lappend rendered $word
    } else {
      lappend rendered [brace [list $word]]
    }
  }
  return [join $rendered " "]
}

# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                    set_clock_transition set_propagated_clock}
set propagated [lmap clock [all_clocks] {
  if {![$clock is_propagated]} continue
  get_name $clock
}]
set propagated_done [expr {[llength $propagated] == 0}]

set document {}
set pending  {}
set previous 0
foreach block $blocks {
  lassign $block first last kind calls

  # Comments above a command that sets nothing wait for the next one that
  # does. Those right above an 'if' explain a condition resolved here.
  set above [lrange $lines $previous [expr {$first - 2}]]
  set previous $last
  if {$kind eq "if"} {
    while {[llength $above] && [regexp {^\s*#} [lindex $above end]]} {
      set above [lrange $above 0 end-1]
    }
  }
  lappend pending {*}$above

  set body {}
  switch [lindex $kind 0] {
    reference {
      lappend body "@reference [lindex $kind 1]@"
    }
    if {
      foreach line [lrange $lines $first [expr {$last - 2}]] {
        if {[regexp {^\s*(#.*)$} $line -> comment]} {
          lappend body $comment
        }
      }
    }
  }
  foreach call $calls {
    lappend body [render_call $call]
  }
  if {![llength $calls] && [lindex $kind 0] ne "reference"} {
    continue
  }

  # The helper makes every clock propagated once the tree is built. The
  # view says so after the clock commands, ahead of anything else.
  if {!$propagated_done && [llength $calls] && [lindex $calls 0 0] ni $clock_commands} {
    lappend document "" "# The clock tree is built, so every clock is propagated"
    lappend document "set_propagated_clock \[get_clocks [brace $propagated]\]"
    set propagated_done 1
  }
  lappend document {*}$pending {*}$body
  set pending {}
}
lappend document {*}$pending
foreach line [lrange $lines $previous end] {
  lappend document $line
}

# --------------------------------------------------------------------------
# Reference registers and timing
# --------------------------------------------------------------------------

# The earliest and latest arrival of every rising register clock pin at
# this corner, and the helper's pick, for the choice of one reference
# register that times as the helper's pick at every corner
set references {}
foreach clock [lsort -unique [dict values $reference_pins]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "constraints: expected one corner in this session, found [dict keys $means]"
  }
  set mean [lindex [dict values $means] 0]
  set chosen [get_full_name [lindex [dict keys [dict filter $reference_pins value $clock]] 0]]
  lappend references [list mean $clock [expr {$mean * 1e12}] $chosen]
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrival {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
          dict set arrival $side [expr {$time * 1e12}]
        }
      }
    }
    if {[dict size $arrival] == 2} {
      lappend references [list latency $clock [dict get $arrival min] [dict get $arrival max] [get_full_name $pin]]
    }
  }
}

# The timer's own findings on the constraints, for the plain SDC to repeat
sta::redirect_string_begin
check_setup
set findings [sta::redirect_string_end]

set timing {}
foreach line [split [string trim $findings] "\n"] {
  lappend timing [list check_setup $line]
}
foreach {check side} {setup max hold min} {
  lappend timing [list slack $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]]
}

set file [open $output.partial w]
foreach line $document {
  puts $file "document\t$line"
}
foreach line [concat $references $timing] {
  puts $file [join $line "\t"]
}
close $file
file rename -force $output.partial $output

puts [format "constraints: %s, %d commands, setup %.2f ps, hold %.2f ps, %d s" $output \
  [tcl::mathop::+ {*}[lmap block $blocks {llength [lindex $block 3]}]] \
  [lindex $timing end-1 2] [lindex $timing end 2] [expr {[clock seconds] - $start}]]
