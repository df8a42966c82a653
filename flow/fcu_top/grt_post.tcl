source $::env(FLOW_DIR)/grt_post.tcl
source $::env(LEVEL_DIR)/clock_balance.tcl

# CLOCK BALANCE ON GLOBAL ROUTES
# The branches are balanced after the tree on estimated wires, and the global
# router then detours clock nets around the full channel under the tiles. In
# top_layout_8 the trunk to the east half ran 244 um for 99 um of half
# perimeter, over u_tile2, and u_tile3, u_level_station3, u_packer and
# u_broadcast_station came out 60 to 70 ps later than the rest. Every branch
# is measured again here on its global routes. A late branch loses stages of
# its delay chain and an early one gains stages. The target is the latest
# arrival that the chains allow, less CLOCK_BALANCE_TOLERANCE_PS, because
# u_tile3's pin hangs on its branch buffer without a chain, and balancing
# every branch to it put 557 ps of mean arrival on every branch at global
# route. With the tolerance the top's branches spread over about 35 ps,
# which leaves the partitions' own 52 ps inside the 100 ps skew limit.
set block [ord::get_db_block]
set delay_master $::env(CLOCK_DELAY_CELL)
set step [expr { $::env(CLOCK_DELAY_PS) * 1e-12 }]
set tolerance [expr { $::env(CLOCK_BALANCE_TOLERANCE_PS) * 1e-12 }]

set insertion {}
foreach {master report} [list fcu_tile $::env(TILE_CLOCK_REPORT) fcu_link_select $::env(LINK_SELECT_CLOCK_REPORT)] {
  foreach clock {clk ring_clk} {
    dict set insertion $master $clock [partition_insertion $report $clock]
  }
}

# New stages are numbered above the tree's own.
set ::chains 0
foreach inst [$block getInsts] {
  if { [regexp {_delay(\d+)$} [$inst getName] -> number] } {
    set ::chains [expr { max($::chains, $number) }]
  }
}

proc delay_stage { inst } {
  expr { [[$inst getMaster] getName] eq $::env(CLOCK_DELAY_CELL) && [regexp {_delay\d+$} [$inst getName]] }
}

proc input_loads { net } {
  lmap load [$net getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }
}

# The stages of the chain that starts at a load, and the chain's last net
proc chain_from { load } {
  set stages {}
  set inst [$load getInst]
  while { 1 } {
    lappend stages $inst
    set tail [[$inst findITerm Y] getNet]
    set loads [input_loads $tail]
    if { [llength $loads] != 1 || ![delay_stage [[lindex $loads 0] getInst]] } {
      return [list $stages $tail]
    }
    set inst [[lindex $loads 0] getInst]
  }
}

# Mean arrival at the slow corner over the registers and partition pins
# below a set of loads
proc loads_arrival { loads insertion } {
  set times {}
  foreach load $loads {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if { [[$inst getMaster] isBlock] } {
      lappend times [expr { [pin_arrival [$inst getName]/$pin] + [dict get $insertion [[$inst getMaster] getName] $pin] }]
    } elseif { [get_property [get_pins [$inst getName]/$pin] is_register_clock] \
                 && ![string match ICG* [[$inst getMaster] getName]] } {
      lappend times [pin_arrival [$inst getName]/$pin]
    } else {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend times {*}[lmap pin [register_pins [$output getNet]] { pin_arrival $pin }]
      }
    }
  }
  if { ![llength $times] } {
    return ""
  }
  expr { [tcl::mathop::+ {*}$times] / [llength $times] }
}

# BRANCH GROUPS
# On each branch net a group is a delay chain with everything below it, the
# partition pin when it hangs on the net directly, or the other direct loads
# together. Leaf chains inside a register branch form groups of their own.
proc branch_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match *_branch [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set direct {}
    foreach load [input_loads $net] {
      set sink [$load getInst]
      if { [delay_stage $sink] } {
        lassign [chain_from $load] stages tail
        lappend groups [list [$net getName] $net $stages $tail [input_loads $tail]]
      } elseif { [[$sink getMaster] isBlock] } {
        lappend groups [list [$net getName] $net {} $net [list $load]]
      } else {
        lappend direct $load
      }
    }
    if { [llength $direct] } {
      lappend groups [list [$net getName] $net {} $net $direct]
    }
  }
  return $groups
}

proc leaf_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![delay_stage $inst] } {
      continue
    }
    set head [[$inst findITerm A] getNet]
    set driver [$head getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { [delay_stage $source] || [string match *_branch [$source getName]] } {
      continue
    }
    lassign [chain_from [$inst findITerm A]] stages tail
    lappend groups [list [$head getName] $head $stages $tail [input_loads $tail]]
  }
  return $groups
}

# One round measures every group, then shortens or lengthens its chain by
# whole stages inside one incremental global route.
proc rebalance { kind insertion step tolerance { apply 1 } } {
  estimate_parasitics -global_routing
  report_worst_slack -max
  set groups [$kind]
  set arrivals {}
  foreach group $groups {
    lassign $group name head stages tail loads
    lappend arrivals [loads_arrival $loads $insertion]
  }
  if { !$apply } {
    set values [lmap arrival $arrivals { expr { $arrival eq "" ? [continue] : $arrival * 1e12 } }]
    puts [format "Branch arrivals at SS on global routes: %.1f to %.1f ps, target %.1f ps" \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr { $::target * 1e12 }]]
    return 0
  }
  if { $kind eq "branch_groups" } {
    set ::target 0
    foreach group $groups arrival $arrivals {
      if { $arrival ne "" } {
        set ::target [expr { max($::target, $arrival - [llength [lindex $group 2]] * $step) }]
      }
    }
    set ::target [expr { $::target - $tolerance }]
    puts [format "Clock target %.1f ps" [expr { $::target * 1e12 }]]

    # A ring branch that the router detours sets the shared target in test
    # mode, and in top_r11 it raised every branch to 617 ps. The target is
    # held to CLOCK_TARGET_LIMIT_PS, and such a branch stays late.
    set limit [expr { $::env(CLOCK_TARGET_LIMIT_PS) * 1e-12 }]
    if { $::target > $limit } {
      puts [format "Clock target held to %.1f ps" [expr { $limit * 1e12 }]]
      set ::target $limit
    }
  }

  file delete -force $::env(REPORTS_DIR)/congestion_balance.rpt
  global_route -start_incremental
  set changed 0
  foreach group $groups arrival $arrivals {
    lassign $group name head stages tail loads
    if { $arrival eq "" } {
      continue
    }
    set count [expr { int(floor(($::target - $arrival) / $step + 0.5)) }]
    puts [format "%-13s %-52s %6.1f ps, %2d stages, %+d" $kind $name [expr { $arrival * 1e12 }] [llength $stages] $count]
    if { $count > 0 } {
      delay_chain $tail $loads $count [regsub -all {[/.]} [string map {_branch_net ""} $name] _]
      incr changed
    }
    for { set removed 0 } { $removed < -$count && [llength $stages] } { incr removed } {
      set last [lindex $stages end]
      set stages [lrange $stages 0 end-1]
      set input [[$last findITerm A] getNet]
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $tail
      set tail $input
      incr changed
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
  return $changed
}

test_mode_clocks 1
rebalance branch_groups $insertion $step $tolerance
rebalance leaf_groups $insertion $step $tolerance
rebalance branch_groups $insertion $step $tolerance

# The channel under the tiles has no track to spare, so a branch that the
# balance reroutes there can come out one track over. Such a route is left
# to the detailed router, and the overflow is reported here.
set overflow 0
if { [file exists $::env(REPORTS_DIR)/congestion_balance.rpt] } {
  set file [open $::env(REPORTS_DIR)/congestion_balance.rpt]
  set overflow [regexp -all {violation type} [read $file]]
  close $file
}
puts "Clock balance: $overflow global route cells over capacity after its last reroute"
rebalance branch_groups $insertion $step $tolerance 0
test_mode_clocks 0
puts "Clock delay stages: [llength [lmap inst [$block getInsts] { expr { [delay_stage $inst] ? 1 : [continue] } }]]"
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
