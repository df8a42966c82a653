# PARTITION CLOCK PINS
# Each pin goes back on its branch, driven by the branch buffer beside it.
foreach entry $::partition_clock_pins {
  lassign $entry iterm net partition pin
  $iterm connect $net
}

# CLOCK MUX
# The test side of u_clock_mux is fed from the clk port's net, ahead of the
# core tree's root buffer.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
foreach iterm $::mux_clock_pins {
  $iterm connect $port_net
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
estimate_parasitics -placement
source $::env(LEVEL_DIR)/clock_balance.tcl

# ROOT REPEATERS
# The root nets run up to 170 um from the clk port and the clock mux to the
# branch buffers. The tree builder judged them on the clock layers' estimate
# and repeated one. Routed, the ring root to u_tile2 and u_tile3 arrived
# 100 ps late and left 490 ps of slew at its repeater at SS (top_r11).
# Every clock net longer than CLOCK_MAX_WIRE_UM gets repeaters before the
# branches are balanced.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)

# TRUNK REPEATERS
# The drawn trunk keeps the cells it was drawn with: every repeater that
# repair put on one of its nets comes out again.
proc strip_repeaters { net } {
  set removed 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { ![regexp {^(wire|max_length)\d+$} [$inst getName]] } {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set moved [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $moved {
      $iterm connect $net
    }
    incr removed
  }
  if { $removed } {
    incr removed [strip_repeaters $net]
  }
  return $removed
}
set stripped 0
foreach name $::trunk_nets {
  incr stripped [strip_repeaters [$block findNet $name]]
}
puts "Clock trunk: $stripped repeaters taken off"
detailed_placement
estimate_parasitics -placement

# PARTITION INSERTION
set insertion {}
foreach {master report} [list fcu_tile $::env(TILE_CLOCK_REPORT) fcu_link_select $::env(LINK_SELECT_CLOCK_REPORT)] {
  foreach clock {clk ring_clk} {
    dict set insertion $master $clock [partition_insertion $report $clock]
  }
}

# BRANCH GROUPS
# Each partition pin and each branch's registers form a group with a tail
# net and the loads on it. A delay chain goes between the tail and the loads,
# and its last net becomes the new tail.
set block [ord::get_db_block]
set groups {}
foreach entry $::partition_clock_pins {
  lassign $entry iterm net partition pin
  dict set groups $pin $partition/$pin [list pin $net [list $iterm]]
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
      lappend loads $load
    }
  }
  if { [llength $loads] } {
    dict set groups $pin [$net getName] [list registers $net $loads]
  }
}
foreach entry $::register_branches {
  lassign $entry pin net
  set loads [lmap load [$net getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }]
  dict set groups $pin [$net getName] [list registers $net $loads]
}

# BALANCE
# Every group is delayed to the latest group of its clock, by the coarse and
# fine stages that make up its lead. The chains are LVT cells like the
# partitions' trees, so they follow them across corners. Each round
# measures again and adds stages, or takes the last one out of a group that
# is late by more than half of it.
#
# The target is the latest group of the first measurement, so that it does
# not move as chains are added or shortened.
set ::chains [last_chain_number]
set ::target {}
proc balance { groups_name insertion rounds } {
  upvar 1 $groups_name groups
  for { set round 1 } { $round <= $rounds } { incr round } {
    # The chains are legalized before they are measured. Measured where they
    # were dropped, in the full channel under the tiles, u_level_station2
    # read 410 ps at the tree and 540 ps once routed.
    detailed_placement
    estimate_parasitics -placement

    # The arrivals are read from the timer's graph, which a report fills.
    report_worst_slack -max
    set changed 0
    set arrivals {}
    foreach pin {clk ring_clk} {
      dict for {name group} [dict get $groups $pin] {
        dict set arrivals [list $pin $name] [group_arrival $group $insertion]
      }
    }
    if { $::target eq "" } {
      set ::target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    dict for {key arrival} $arrivals {
      lassign $key pin name
      lassign [dict get $groups $pin $name] kind tail loads
      set early [expr { $::target - $arrival }]
      set output [$tail getFirstOutput]
      set driver [expr { $output eq "NULL" ? "" : [$output getInst] }]
      set last [expr { $driver ne "" && [delay_stage $driver] ? $driver : "" }]
      set plan [stage_plan $early]
      puts [format "round %d %-8s %-28s %6.1f ps, %6.1f ps early, %d stages" $round $pin $name \
        [expr { $arrival * 1e12 }] [expr { $early * 1e12 }] [llength $plan]]
      if { $last ne "" && -$early > [stage_delay [[$last getMaster] getName]] / 2 } {
        # Late by more than half of the last stage: it comes out.
        dict set groups $pin $name [list $kind [drop_stage $last $loads] $loads]
        set changed 1
        continue
      }
      if { ![llength $plan] } {
        continue
      }
      set tail [delay_chain $tail $loads $plan [regsub -all {[/.]} [string map {_branch_net ""} $name] _]]
      dict set groups $pin $name [list $kind $tail $loads]
      set changed 1
    }
    if { !$changed } {
      break
    }
  }
}

test_mode_clocks 1
balance groups $insertion 4

# LEAF GROUPS
# Inside a branch the tree builder leaves small leaves early: the port
# register u_broadcast_station.in_ready sat alone on a leaf 55 ps ahead of
# the mean at SS. Every leaf net of a register branch is measured against
# the same target and delayed by whole stages where it is early.
proc leaf_nets { net } {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
      set registers 1
    } elseif { ![string match ICG* $master] } {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    }
  }
  if { $registers } {
    lappend leaves $net
  }
  return $leaves
}

set leaf_groups {clk {} ring_clk {}}
foreach pin {clk ring_clk} {
  dict for {name group} [dict get $groups $pin] {
    lassign $group kind tail loads
    if { $kind ne "registers" } {
      continue
    }
    foreach leaf [leaf_nets $tail] {
      if { $leaf eq $tail } {
        continue
      }
      set leaf_loads [lmap load [$leaf getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }]
      dict set leaf_groups $pin [$leaf getName] [list registers $leaf $leaf_loads]
    }
  }
}
balance leaf_groups $insertion 3
test_mode_clocks 0
puts "Clock delay stages: [delay_stage_count]"
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_DIR)/hold_endpoints.tcl
mend_hold_endpoints $::env(HOLD_SLACK_MARGIN) 60
detailed_placement
check_placement -verbose
