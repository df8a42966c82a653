# PARTITION INSERTION
# The mean insertion of every partition at the slow corner, from its own
# report on the final layout
proc partition_insertion { report clock } {
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if { [regexp "^$clock\\s+slow\\s+all sinks\\s+\\d+\\s+\\S+\\s+(\\S+)" $line -> mean] } {
      return [expr { $mean * 1e-12 }]
    }
  }
  error "no slow insertion of $clock in $report"
}

# BRANCH ARRIVALS
# The latest rising arrival at the slow corner. A group of registers counts
# the mean over its register clock pins, and a partition pin adds the
# partition's own insertion.
proc pin_arrival { pin } {
  set latest 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow } [$path tag]] } {
      set latest [expr { max($latest, [$path arrival]) }]
    }
  }
  $paths finish
  return $latest
}

proc register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if { !$gate && [get_property [get_pins $name] is_register_clock] } {
      lappend pins $name
    } else {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend pins {*}[register_pins [$output getNet]]
      }
    }
  }
  return $pins
}

proc group_arrival { group insertion } {
  lassign $group kind tail loads
  if { $kind eq "pin" } {
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set own [dict get $insertion [[$inst getMaster] getName] $pin]
    return [expr { [pin_arrival [$inst getName]/$pin] + $own }]
  }
  set times [lmap pin [register_pins $tail] { pin_arrival $pin }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# DELAY CHAINS
# A chain of CLOCK_DELAY_CELL stages goes between a tail net and its loads,
# and its last net becomes the new tail.
proc delay_chain { tail loads count name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  lassign [[lindex $loads 0] getAvgXY] found x y
  for { set stage 0 } { $stage < $count } { incr stage } {
    incr ::chains
    set buffer [odb::dbInst_create $block $master ${name}_delay$::chains]
    [$buffer findITerm A] connect $tail
    set tail [odb::dbNet_create $block ${name}_delay${::chains}_out]
    $tail setSigType CLOCK
    [$buffer findITerm Y] connect $tail
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach load $loads {
    $load disconnect
    $load connect $tail
  }
  return $tail
}

# TEST MODE
# The ring domain's tree is balanced as test mode clocks it, from clk through
# u_clock_mux, so that in scan every ring register of every instance meets
# the core arrival target. Both clocks then share one target. The ring tree
# below the mux is common to both modes, so its branches stay balanced to
# each other in func.
set mux_clock_side [get_pins -of_objects \
  [get_cells -of_objects [get_pins -of_objects [get_nets ring_clock] -filter "direction==output"]] \
  -filter "direction==input && lib_pin_name==B"]
proc test_mode_clocks { enable } {
  if { $enable } {
    unset_case_analysis $::mux_clock_side
    set_case_analysis 1 [get_ports test_mode]
  } else {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 $::mux_clock_side
  }
}
set ::mux_clock_side $mux_clock_side
