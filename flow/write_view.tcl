source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE
# The session loads exactly one corner. With several loaded, every view gets
# the slow corner's clock-to-output.
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# The level's own SDC is read with TIMING_VIEW set, which leaves the clock
# pins without a driving cell. The flow's stage SDC has that driver, and
# write_timing_model would add its delay into every arc of the view.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CLOCKS
regexp {^[0-9]+} $stage stage_number
set propagated [expr { $stage_number >= 4 }]
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { $propagated } {
  set_propagated_clock [all_clocks]
}

# VIEWS
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# IDEAL CLOCK
# Before the tree is built the view must show zero clock insertion, as the
# top's own ideal clock does. This write_timing_model still writes the
# propagated delay of the unbuffered gated clocks as clock tree paths on the
# clock pins, and the top then takes it off every arc that was found with
# the ideal clock. Those timing groups are removed here.
if { !$propagated } {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file

  set kept {}
  set group {}
  set depth 0
  set removed 0
  foreach line $lines {
    if { $depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $depth == 0 } {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      if { [regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]] } {
        incr removed
      } else {
        lappend kept {*}$group
      }
    }
  }

  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Ideal clock view: $removed clock tree path groups removed from [file tail $view]"
}
