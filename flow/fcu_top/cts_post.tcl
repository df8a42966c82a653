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
# Every group is delayed to the latest group of its clock. The chains are
# LVT buffers like the partitions' trees, so they follow them across
# corners. Each round measures again and adds whole buffers.
#
# The target is the latest group of the first measurement, so that it does
# not move as chains are added or shortened. A chain stage's delay is first
# taken from CLOCK_DELAY_PS and then measured on each group's own chain.
set ::chains 0
set ::steps {}
set ::previous {}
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
      if { [dict exists $::previous $key] } {
        lassign [dict get $::previous $key] before added
        set measured [expr { ($arrival - $before) / $added }]
        if { $measured > 1e-12 } {
          dict set ::steps $key $measured
        }
      }
      set step [expr { [dict exists $::steps $key] ? [dict get $::steps $key] : $::env(CLOCK_DELAY_PS) * 1e-12 }]
      set early [expr { $::target - $arrival }]
      set count [expr { int(floor($early / $step + 0.5)) }]
      puts [format "round %d %-8s %-28s %6.1f ps, %6.1f ps early, %4.1f ps a stage, %d stages" $round $pin $name \
        [expr { $arrival * 1e12 }] [expr { $early * 1e12 }] [expr { $step * 1e12 }] $count]
      dict unset ::previous $key
      lassign [dict get $groups $pin $name] kind tail loads
      if { $count < 0 } {
        # Late by more than half a stage: the chain's last stage comes out.
        set output [$tail getFirstOutput]
        set driver [expr { $output eq "NULL" ? "" : [$output getInst] }]
        if { $driver ne "" && [string match *_delay* [$driver getName]] } {
          set input [[$driver findITerm A] getNet]
          foreach load $loads {
            $load disconnect
            $load connect $input
          }
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $tail
          incr ::chains -1
          dict set groups $pin $name [list $kind $input $loads]
          dict set ::previous $key [list $arrival -1]
          set changed 1
        }
        continue
      }
      if { $count < 1 } {
        continue
      }
      set tail [delay_chain $tail $loads $count [regsub -all {[/.]} [string map {_branch_net ""} $name] _]]
      dict set groups $pin $name [list $kind $tail $loads]
      dict set ::previous $key [list $arrival $count]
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
puts "Clock delay buffers: $::chains"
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
