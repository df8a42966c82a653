source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner reads the extracted SPEF on its own. Read once for both, the
# fast corner's hold came out a few picoseconds off the sign-off figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_worst_slack -min

# NET NAMES
# A net that bears the name of a cell makes the SPEF ambiguous, and the
# timer then drops that net's parasitics. Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed"

# THRESHOLD VOLTAGE SWAPS
# The flow repairs on estimated wires, and sign-off found the routed
# partitions a few picoseconds short on some pins and a few data pins a
# fraction over their slew limit. Cells there are swapped to another
# threshold voltage of the same footprint, which moves no pin and no wire:
# a slower one on a hold miss, a faster one on a setup or slew miss. A swap
# that makes the other check worse than before is undone.
set order {R L SL}
proc twin { master step } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt] } {
    return ""
  }
  set index [expr { [lsearch $::order $vt] + $step }]
  if { $index < 0 || $index >= [llength $::order] } {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $::order $index]]
  return [expr { $other eq "NULL" ? "" : $other }]
}

proc worst { kind } {
  return [sta::worst_slack_cmd $kind]
}

set swaps 0
proc try_swap { inst step keep } {
  set master [$inst getMaster]
  set other [twin $master $step]
  if { $other eq "" || [$inst isFixed] } {
    return 0
  }
  $inst swapMaster $other
  if { [{*}$keep] } {
    incr ::swaps
    return 1
  }
  $inst swapMaster $master
  return 0
}

proc data_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [lsearch -exact $cells $inst] < 0 } {
      lappend cells $inst
    }
  }
  return $cells
}

proc end_slack { pin kind } {
  set ends [find_timing_paths -to $pin -path_delay $kind]
  if { ![llength $ends] } {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

# Each failing endpoint takes swaps along its path until it meets its
# margin. A swap stays only if it helps that endpoint and leaves the worst
# slack of the other check no lower than before.
proc repair_ends { kind step margin } {
  set other [expr { $kind eq "min" ? "max" : "min" }]
  set ends [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 200 -endpoint_path_count 1]

  # A swap rebuilds the timer's paths, so the cells are listed first.
  set work [lmap path_end $ends { list [[$path_end path] pin] [data_cells $path_end] }]
  foreach item $work {
    lassign $item pin cells
    set limit [expr { $margin * 1e-12 }]
    foreach inst $cells {
      set slack [end_slack $pin $kind]
      if { $slack >= $limit } {
        break
      }
      set before [worst $other]
      try_swap $inst $step [list apply {{pin kind slack other before} {
        expr { [end_slack $pin $kind] > $slack && [worst $other] >= $before }
      }} $pin $kind $slack $other $before]
    }
  }
}

repair_ends min -1 $::env(ECO_HOLD_MARGIN)
repair_ends max 1 0

# Slew: the driver of every pin above the bar, which the timer lists once
# the bar is set as the design's limit
set_max_transition $::env(ECO_SLEW_PS) [current_design]
set listing $::env(RESULTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators > $listing
set file [open $listing]
set lines [split [read $file] "\n"]
close $file
set drivers {}
foreach line $lines {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { $pin eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
  }
}
foreach inst [dict keys $drivers] {
  try_swap $inst 1 [list apply {{before} { expr { [worst min] >= $before } }} [worst min]]
}
puts "ECO: [dict size $drivers] drivers of slow pins"
puts "ECO: $swaps threshold voltage swaps"

# HOLD MISSES LEFT
# A scan enable pin is timed only in the flow's own mode, since sign-off
# holds scan_en constant in both of its modes.
set margin [expr { $::env(ECO_HOLD_MARGIN) * 1e-12 }]
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[$path_end path] pin]
  if { [get_property $pin lib_pin_name] ne "SE" } {
    puts [format "ECO: hold %7.2f ps at %s" [expr { [$path_end slack] * 1e12 }] [get_full_name $pin]]
  }
}

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
