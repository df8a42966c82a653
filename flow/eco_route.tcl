# ECO DETAILED ROUTE AND FINISH
# Sourced by flow/eco.tcl and flow/eco_retry.tcl. The router can stop on a
# pin that no new cell touched (DRT-1231, in the first closure round and in
# both ECOs of clean_4, on one register's scan enable). Such a pin's net
# then loses its wires as well and the route runs again. Run again in the
# session that had stopped, the router routed the whole tile anew, from
# 15,310 violations, and stayed at 57 (clean_4 taken on). So the retry runs
# in a session of its own (flow/eco_retry.tcl), on the database that the ECO
# wrote before routing, with the stopped nets' wires removed.

proc wires_off { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Routes the ECO's changes. On a stop at pins without access, the names of
# their nets and of those that earlier attempts named (stopped) are written
# for the next session and the session ends. Any other failure is an error.
proc eco_route { stopped } {
  set block [ord::get_db_block]
  set route_args {}
  foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if { [info exists ::env($variable)] && $::env($variable) ne "" } {
      lappend route_args $option $::env($variable)
    }
  }
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args -verbose 1 } message]
  set text [utl::teeStringEnd]
  if { $failed } {
    set blocked {}
    foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
      if { $inst ne "NULL" } {
        set net [[$inst findITerm [string range $name [expr { $slash + 1 }] end]] getNet]
        if { $net ne "NULL" } {
          lappend blocked [$net getName]
        }
      }
    }
    if { ![llength $blocked] } {
      error "ECO: detailed route failed ($message)"
    }
    set names [lsort -unique [concat $stopped $blocked]]
    set file [open $::env(RESULTS_DIR)/5_4_eco_blocked.txt w]
    puts $file [join $names "\n"]
    close $file
    puts "ECO: detailed route stopped on [llength $blocked] pins; a new session routes again without their nets' wires"
    exit 0
  }
  file delete -force $::env(RESULTS_DIR)/5_4_eco_blocked.txt
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_finish
}

# HOLD MISSES LEFT
# A scan enable pin is timed only in the flow's own mode, since sign-off
# holds scan_en constant in both of its modes.
proc eco_finish { } {
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    if { [get_property $pin lib_pin_name] ne "SE" } {
      puts [format "ECO: hold %7.2f ps at %s" [expr { [$path_end slack] * 1e12 }] [get_full_name $pin]]
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
