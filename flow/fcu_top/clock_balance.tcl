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

# The earliest and latest sink of a partition, counted from its clock pin.
# The partition's own report counts through the driving cell of its
# constraints, about 30 ps more, and gives that cell's arrival at the
# port's loads as its clock port row.
proc partition_sinks { report clock } {
  set file [open $report]
  set text [read $file]
  close $file
  set port {}
  foreach line [split $text "\n"] {
    regexp "^$clock\\s+slow\\s+all sinks\\s+\\d+\\s+(\\S+)\\s+\\S+\\s+(\\S+)" $line -> least most
    regexp "^$clock\\s+slow\\s+clock port\\s+\\d+\\s+\\S+\\s+(\\S+)" $line -> port
  }
  if { ![info exists least] || $port eq "" } {
    error "no slow sinks or clock port of $clock in $report"
  }
  list [expr { ($least - $port) * 1e-12 }] [expr { ($most - $port) * 1e-12 }]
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
# A chain goes between a tail net and its loads, and its last net becomes
# the new tail. Its stages are CLOCK_DELAY_CELL, coarse, and
# CLOCK_TRIM_CELL, fine, in that order, so that the trim cell drives the
# loads wherever a chain holds a coarse stage.
proc stage_delay { master } {
  expr { ($master eq $::env(CLOCK_DELAY_CELL) ? $::env(CLOCK_DELAY_PS) : $::env(CLOCK_TRIM_PS)) * 1e-12 }
}

proc delay_stage { inst } {
  set master [[$inst getMaster] getName]
  expr { ($master eq $::env(CLOCK_DELAY_CELL) || $master eq $::env(CLOCK_TRIM_CELL))
         && [regexp {_delay\d+$} [$inst getName]] }
}

# The stages that make up a delay, coarse ones first
proc stage_plan { delay } {
  set coarse [stage_delay $::env(CLOCK_DELAY_CELL)]
  set fine [stage_delay $::env(CLOCK_TRIM_CELL)]
  if { $delay <= 0 } {
    return {}
  }
  set coarse_count [expr { int(floor($delay / $coarse)) }]
  set rest [expr { $delay - $coarse_count * $coarse }]
  set fine_count [expr { int(floor($rest / $fine + 0.5)) }]
  if { $coarse_count > 0 && $fine_count == 0 } {
    incr coarse_count -1
    set fine_count [expr { int(floor(($rest + $coarse) / $fine + 0.5)) }]
  }
  concat [lrepeat $coarse_count $::env(CLOCK_DELAY_CELL)] [lrepeat $fine_count $::env(CLOCK_TRIM_CELL)]
}

proc delay_chain { tail loads masters name { location "" } } {
  set block [ord::get_db_block]
  if { $location eq "" } {
    lassign [[lindex $loads 0] getAvgXY] found x y
  } else {
    lassign $location x y
  }
  foreach master $masters {
    incr ::chains
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay$::chains]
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

# The last stage of a chain comes out, and its loads go to its input net.
proc drop_stage { stage loads } {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  return $input
}

# New stages are numbered above the tree's own.
proc last_chain_number {} {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_delay(\d+)$} [$inst getName] -> number] } {
      set last [expr { max($last, $number) }]
    }
  }
  return $last
}

proc input_loads { net } {
  lmap load [$net getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }
}

proc delay_stage_count {} {
  llength [lmap inst [[ord::get_db_block] getInsts] { expr { [delay_stage $inst] ? 1 : [continue] } }]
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
