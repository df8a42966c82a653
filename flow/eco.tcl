source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner reads the extracted SPEF on its own. Read once for both, the
# fast corner's hold came out a few picoseconds off the sign-off figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# CONSTRAINTS
# The port budgets count from the register clock pin nearest the tree's mean
# arrival, which the flow's SDC fixed on global routes. Sign-off picks that
# pin on the extracted layout. With the pin of global route, the ECO saw
# output hold at the tile's scan_out[4] at 20 ps or more, which sign-off
# found 2.8 ps short (tile_r11). The constraints are read again on the
# extracted wires.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# The detailed route, its retry in a session of its own and the finish are
# shared with flow/eco_retry.tcl.
source $::env(FLOW_DIR)/eco_route.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco_blocked.txt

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

# An endpoint can end paths of several groups (a max_delay from a reset
# beside a clock group), and the first path listed need not be the worst.
proc end_slack { pin kind } {
  set worst 1.0
  foreach path_end [find_timing_paths -to $pin -path_delay $kind] {
    set worst [expr { min($worst, [$path_end slack]) }]
  }
  return $worst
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

# HOLD BUFFER SHRINK
# Hold repair on estimated wires with the flow's margin can leave a setup
# miss behind a hold buffer that the routed hold does not need. In
# clean_2 and top_r11 an HB4xp67 on rx_valid gave 104 ps at SS to a path
# that missed setup by 15 ps, while its hold at FF had 47 ps. On a setup
# miss each hold buffer of the path steps down to the next smaller one while
# every path through it keeps ECO_HOLD_MARGIN. A smaller buffer keeps the
# cell's origin and fits its site, and only its nets are routed again.
set ::resized {}
proc through_hold { inst {corner ""} } {
  set scenes [expr { $corner eq "" ? {} : [list -scenes $corner] }]
  set worst 1.0
  foreach path_end [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min {*}$scenes] {
    set worst [expr { min($worst, [$path_end slack]) }]
  }
  return $worst
}
proc smaller_hold_buffer { master } {
  if { ![regexp {^HB(\d)xp67(_ASAP7_75t_\w+)$} [$master getName] -> size suffix] || $size <= 1 } {
    return ""
  }
  set other [[ord::get_db] findMaster HB[expr { $size - 1 }]xp67$suffix]
  return [expr { $other eq "NULL" ? "" : $other }]
}
proc shrink_hold_buffers { margin hold_margin } {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  set work [lmap path_end $ends { list [[$path_end path] pin] [data_cells $path_end] }]
  set limit [expr { $margin * 1e-12 }]
  set hold_limit [expr { $hold_margin * 1e-12 }]
  foreach item $work {
    lassign $item pin cells
    foreach inst $cells {
      while { [end_slack $pin max] < $limit } {
        set master [$inst getMaster]
        set other [smaller_hold_buffer $master]
        if { $other eq "" || [$inst isFixed] } {
          break
        }
        set slack [end_slack $pin max]
        $inst swapMaster $other
        if { [end_slack $pin max] > $slack && [through_hold $inst] >= $hold_limit && [capture_kept $inst $hold_limit] } {
          lappend ::resized $inst
          continue
        }
        $inst swapMaster $master
        break
      }
    }
  }
  set ::resized [lsort -unique $::resized]
  puts "ECO: [llength $::resized] hold buffers made smaller"
}
# HOLD IN CAPTURE
# The steps below judge hold in the flow's own mode. flow/eco_capture.tcl
# lists the capture hold through each hold buffer on the routed database, and
# the hold that a step takes off a buffer, read in this mode at each corner,
# is taken off that figure too. A step that leaves capture short of the aim
# is undone.
proc capture_list { stem } {
  set entries {}
  foreach corner $::env(CORNERS) {
    set file [open $::env(RESULTS_DIR)/${stem}_$corner.txt]
    foreach line [split [read $file] "\n"] {
      set fields [split [string trim $line] " "]
      if { [llength $fields] == 2 } {
        lappend entries [list $corner {*}$fields]
      }
    }
    close $file
  }
  return $entries
}

set ::capture_hold {}
foreach entry [capture_list 5_4_capture_buffers] {
  lassign $entry corner name slack
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: hold buffer $name of the capture list not found"
  }
  dict set ::capture_hold $name $corner [list [expr { $slack * 1e-12 }] [through_hold $inst $corner]]
}
puts "ECO: [dict size $::capture_hold] hold buffers on capture paths"

proc capture_kept { inst limit } {
  set name [$inst getName]
  if { ![dict exists $::capture_hold $name] } {
    return 1
  }
  dict for {corner figures} [dict get $::capture_hold $name] {
    lassign $figures capture before
    set now [through_hold $inst $corner]
    if { $before >= 1.0 || $now >= 1.0 || $capture - ($before - $now) < $limit } {
      return 0
    }
  }
  return 1
}

shrink_hold_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# HOLD BUFFER SURPLUS
# The flow repairs hold on estimated wires at both corners. The routed link
# select kept 1,556 HB4xp67, 8.5% of its cell area, and 1,000 of them sat on
# paths that still had 40 ps or more of hold at FF (clean_4 taken on). Where
# ECO_HOLD_SURPLUS_PS is set, every hold buffer steps down to the next
# smaller one while each path through it keeps that much hold and its output
# slew stays under the ECO's bar. A buffer on no hold path of this mode, such
# as one at a capture endpoint, is left as it is.
if { [info exists ::env(ECO_HOLD_SURPLUS_PS)] } {
  set keep [expr { $::env(ECO_HOLD_SURPLUS_PS) * 1e-12 }]
  set steps 0
  foreach inst [$block getInsts] {
    if { [smaller_hold_buffer [$inst getMaster]] eq "" || [$inst isFixed] || [through_hold $inst] >= 1.0 } {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    while { [set other [smaller_hold_buffer [set master [$inst getMaster]]]] ne "" } {
      $inst swapMaster $other
      if { [through_hold $inst] >= $keep && [capture_kept $inst $keep] && [get_property $output slew_max] <= $::env(ECO_SLEW_PS) } {
        lappend ::resized $inst
        incr steps
        continue
      }
      $inst swapMaster $master
      break
    }
  }
  set ::resized [lsort -unique $::resized]
  puts "ECO: $steps hold buffer steps down for surplus hold"
}

repair_ends max 1 $::env(ECO_SETUP_MARGIN)

# Slew: the driver of every pin above the bar, which the timer lists once
# the bar is set as the design's limit. Ports are left out of the list.
proc slow_pins { listing } {
  report_check_types -max_slew -violators > $listing
  set file [open $listing]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  foreach line $lines {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      # A partition's bus pin is found only by its plain name.
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if { $pin eq "" } {
        set pin [get_pins -quiet $name]
      }
      if { $pin ne "" } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set_max_transition $::env(ECO_SLEW_PS) [current_design]
set drivers {}
foreach pin [slow_pins $::env(RESULTS_DIR)/5_4_eco_slew.rpt] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
  }
}
foreach inst [dict keys $drivers] {
  try_swap $inst 1 [list apply {{before} { expr { [worst min] >= $before } }} [worst min]]
}
puts "ECO: [dict size $drivers] drivers of slow pins"
puts "ECO: $swaps threshold voltage swaps"

# SLEW BUFFERS
# A port has no threshold voltage to swap, and neither does a flop whose
# output runs far: the top's scan input buffers read 347 ps at SS from their
# ports (clean_2), and a ring node's scan input 336 ps (top_r13). A net that
# still has a data pin above the bar gets a buffer beside its driver, where
# the setup slack of its loads covers the buffer's delay. The buffers go in
# with the hold buffers, inside the incremental global route: inserted
# ahead of it, a new net had no guides, and one to the tiles' rst_n pins was
# left open (top_r13y).
set slew_nets {}
foreach pin [slow_pins $::env(RESULTS_DIR)/5_4_eco_slew_left.rpt] {
  set net [get_nets -of_objects $pin]
  if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [get_property $pin is_register_clock] } {
    continue
  }
  dict set slew_nets [get_full_name $net] $net
}
set ::slew_plan {}
set microns [expr { double([$block getDbUnitsPerMicron]) }]
dict for {name net} $slew_nets {
  set db_net [sta::sta_to_db_net $net]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set slack 1e9
  foreach load $loads {
    set value [get_property $load slack_max]
    if { [string is double -strict $value] } {
      set slack [expr { min($slack, $value) }]
    }
  }
  if { $slack < 60 } {
    puts "ECO: slew on $name left, its loads have $slack ps of setup"
    continue
  }
  set driver [$db_net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$db_net getBTerms] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  lappend ::slew_plan [list $loads [expr { $x / $microns }] [expr { $y / $microns }]]
}
puts "ECO: [llength $::slew_plan] slew buffers"

# HOLD BUFFERS
# An endpoint that the swaps leave short of the hold margin gets an HB1xp67
# at its pin, as after the tree, where its setup slack at SS covers the
# cost. The rest of the layout is locked while the buffers are legalized, and
# only the nets that they split are routed again, by flow/eco_route.tcl.
# find_timing_paths takes its slack bound in the SDC's unit (ps), while a
# path's slack reads in seconds. Given in seconds, the bound was 0 ps, and
# the ECOs up to tile_r12 buffered only the endpoints below zero.
set margin [expr { $::env(ECO_HOLD_MARGIN) * 1e-12 }]
set shorts {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[$path_end path] pin]
  if { ![$pin is_top_level_port] && [get_property $pin lib_pin_name] ne "SE" } {
    lappend shorts [get_full_name $pin]
  }
}
set end_pins {}
foreach name [lsort -unique $shorts] {
  if { [get_property [get_pins $name] slack_max] >= 60 } {
    lappend end_pins $name
  }
}
puts "ECO: [llength $end_pins] endpoints short of hold after the swaps, [llength [lsort -unique $shorts]] in all"

# OUTPUT PORTS
# The tile's chain tails missed their scan_out budgets by up to 2.8 ps at FF
# (tile_r12). A port has no cell to swap, so a port short of the aim gets a
# hold buffer beside it, sized as at the capture endpoints below, where its
# setup slack covers the cost.
set short_ports {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[$path_end path] pin]
  set name [get_full_name $pin]
  if { [$pin is_top_level_port] && (![dict exists $short_ports $name] || [$path_end slack] < [dict get $short_ports $name]) } {
    dict set short_ports $name [$path_end slack]
  }
}
set end_ports {}
dict for {name slack} $short_ports {
  set setup 1.0
  foreach path_end [find_timing_paths -to [get_ports $name] -path_delay max] {
    set setup [expr { min($setup, [$path_end slack]) }]
  }
  set lack [expr { ($margin - $slack) * 1e12 }]
  if { $lack > 15 && $setup >= 150e-12 } {
    dict set end_ports $name HB4xp67_ASAP7_75t_R
  } elseif { $setup >= 60e-12 } {
    dict set end_ports $name HB1xp67_ASAP7_75t_R
  } else {
    puts "ECO: hold at port $name left, its setup slack is [expr { $setup * 1e12 }] ps"
  }
}
puts "ECO: [dict size $end_ports] output ports short of hold"

# Capture endpoints from flow/eco_capture.tcl. One short by more than an
# HB1xp67 gives at FF takes an HB4xp67, which costs about 105 ps at SS, so
# func setup must cover that.
set lacks {}
foreach entry [capture_list 5_4_capture_ends] {
  lassign $entry corner name lack
  if { ![dict exists $lacks $name] || $lack > [dict get $lacks $name] } {
    dict set lacks $name $lack
  }
}
set capture_cells {}
dict for {name lack} $lacks {
  set cell [expr { $lack > 12 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R" }]
  set needed [expr { $lack > 12 ? 150 : 60 }]
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    error "ECO: capture endpoint $name not found"
  }
  if { [lsearch -exact $end_pins $name] < 0 && [get_property $pin slack_max] >= $needed } {
    lappend end_pins $name
    dict set capture_cells $name $cell
  }
}
puts "ECO: [dict size $capture_cells] capture endpoints take hold buffers"

if { [llength $end_pins] || [dict size $end_ports] || [llength $::resized] || [llength $::slew_plan] } {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set touched {}
  set slew_buffers 0
  foreach entry $::slew_plan {
    lassign $entry loads x y
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    incr slew_buffers
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_net
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  }
  foreach inst $::resized {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
        lappend touched [$iterm getNet]
      }
    }
  }
  set added 0
  set microns [expr { double([$block getDbUnitsPerMicron]) }]
  foreach name $end_pins {
    set pin [get_pins $name]
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    incr added
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set cell [expr { [dict exists $capture_cells $name] ? [dict get $capture_cells $name] : "HB1xp67_ASAP7_75t_R" }]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { $x / $microns }] [expr { $y / $microns }]] \
      -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  dict for {name cell} $end_ports {
    set bterm [$block findBTerm $name]
    lappend touched [$bterm getNet]
    incr added
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $microns }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $microns }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] \
      -location [list $x $y] -buffer_name eco_hold_$added -net_name eco_hold_${added}_net]
    lappend touched [[[sta::sta_to_db_inst $buffer] findITerm A] getNet]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  wires_off [lsort -unique $touched]
  global_route -end_incremental

  puts "ECO: $added hold buffers"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  eco_route {}
} else {
  eco_finish
}
