source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each stage reads the SDC as its predecessor wrote it, so a name that matched
# nothing shows up as a warning in the first stage that read the file.
set unmatched 0
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[123\]_*.log]] {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)} $line] } {
      puts "[file tail $log]: $line"
      incr unmatched
    }
  }
  close $file
}
if { [glob -nocomplain $::env(LOG_DIR)/1_synth.log] == "" } {
  lappend failures "no synthesis log to read the SDC warnings from"
}
if { $unmatched > 0 } {
  lappend failures "$unmatched constraints match nothing"
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/ci_unconstrained.rpt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set file [open $report]
set text [read $file]
close $file
puts -nonewline $text
if { [regexp {There are ([0-9]+) unconstrained endpoints} $text -> count] } {
  lappend failures "$count unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if {
    [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
  } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other [lrange $macros [expr { [lsearch $macros $inst] + 1 }] end] {
    set other_box [$other getBBox]
    if {
      [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]
    } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# The cells are not legalized yet, so the grid is checked with the fixed
# instances only, and every instance's supply pins by their connection after
# the grid's connection rules are applied to the port buffers.
global_connect
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "supply $net: $message"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins unconnected"
}

# VERDICT
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "CI FLOW FAIL: $failure"
  }
  exit 1
}
puts "CI FLOW PASS: [llength $macros] macros legal, supplies connected, every endpoint constrained,\
  every constraint matched"
