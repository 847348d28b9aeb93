# ==========================================================================
# detail_route.tcl  -  ECO detailed route with V1 landing rounds
# ==========================================================================

source [file join $::env(PWB_ROOT) flow eco_v1_landings.tcl]

# An ECO route on a routed block can stop with DRT-1231 on pins of nets
# that the patch did not touch. The wires of those nets are destroyed and
# the route runs again, at most three times.
proc eco1_detailed_route {block report} {
  for {set attempt 1} {1} {incr attempt} {
    set route_args [list -output_drc $report -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || $attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {- pin} $pins {
      set slash [string last "/" $pin]
      set name  [string range $pin 0 [expr {$slash - 1}]]
      set inst  [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco1: DRT-1231 names $pin, which is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "eco1: DRT-1231 names $pin, which has no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco1: DRT-1231 on $pin, net [$net getName] routed again"
    }
  }
}

# Detailed route, then rounds that keep the router off the cell cut beside
# each V1 landing and route its net again. Every keep-out, those passed in
# too, is removed once the die has no landing left.
proc eco1_route {block stem keepouts} {
  eco1_detailed_route $block $::env(REPORTS_DIR)/${stem}_drc.rpt
  set round 0
  while {[llength [set landings [pwb_v1_landings $block 23]]] > 0} {
    incr round
    if {$round > 3} {
      error "eco1: V1 landings are left after three rounds"
    }
    global_route -start_incremental
    lassign [pwb_v1_keepouts $block $landings 5] added nets
    lappend keepouts {*}$added
    puts "eco1: V1 landing round $round routes [llength $nets] nets again"
    global_route -end_incremental
    eco1_detailed_route $block $::env(REPORTS_DIR)/${stem}_drc_v1_$round.rpt
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  puts "eco1: [llength $keepouts] V1 keep-outs used in $round rounds after routing, and removed"
}
