source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE
set stage $::env(CLOCK_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Before routing the clock wires are estimated on their own layers, as the
# tree was built. After routing each corner reads the extracted SPEF.
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}

# CLOCK PIN ARRIVALS
# The arrival of the rising clock edge at each pin, midway between its early
# and late values, for each clock and corner.
proc arrivals { pins } {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] } {
          continue
        }
        dict lappend times [list $clock $corner] [$path arrival]
      }
      $paths finish
    }
    dict for {key values} $times {
      set middle [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
      dict set found {*}$key [get_full_name $pin] $middle
    }
  }
  return $found
}

report_worst_slack -max
report_worst_slack -min

set macros {}
set flops {}
foreach pin [sta::all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend macros $pin
  } else {
    lappend flops $pin
  }
}

# Every data port is registered at its pin, so the port registers are the
# first registers after an input and the last before an output. The test
# controls reach every flop and are left out.
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr { [get_full_name $port] in {scan_en test_mode} ? [continue] : $port }
}]
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_cells -of_objects [get_property $end endpoint]]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 \
               -endpoint_path_count 100000] {
  set start [get_property $end startpoint]
  if { [get_property $start is_register_clock] } {
    dict set port_registers [get_full_name $start] 1
  }
}

set flop_arrivals [arrivals $flops]
set macro_arrivals [arrivals $macros]

# REPORT
set report [open $::env(REPORTS_DIR)/${stage}_clock.rpt w]
puts $report [format "%-9s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks pins min mean max spread]
dict for {clock corners} $flop_arrivals {
  dict for {corner times} $corners {
    set groups [list registers $times]
    set ports [dict filter $times script {pin time} { dict exists $port_registers $pin }]
    lappend groups "port registers" $ports
    set all $times
    if { [dict exists $macro_arrivals $clock $corner] } {
      set rams [dict get $macro_arrivals $clock $corner]
      lappend groups "SRAM clock pins" $rams
      set all [dict merge $times $rams]
    }
    lappend groups "all sinks" $all
    foreach {name group} $groups {
      if { ![dict size $group] } {
        continue
      }
      set values [lmap time [dict values $group] { expr { $time * 1e12 } }]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      puts $report [format "%-9s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock $corner $name [llength $values] $least $mean $most [expr { $most - $least }]]
    }
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clock.rpt]
