source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# EXTRACTION
# The routed database is extracted in a session of its own, because
# extract_parasitics drops the router's patches from the database in memory.
if { $::env(CLOCK_ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock.spef
  exit 0
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_clock.spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# CLOCK BALANCE ON THE ROUTED LAYOUT
# The branches are balanced on global routes, where every reroute of the
# balance moved other groups by 10 to 50 ps. Routed, the top's register
# groups of cand_1 spread over 135 ps at SS, from u_broadcast_station's
# valid registers to u_registers. Here every register group is measured on
# the extracted wires and moved towards the middle of the partitions' own
# register arrivals, and an early group gains stages beside the driver of
# its net. Only the changed nets are routed again, ahead of the filler cells.
# No cell is taken out here: after stages were destroyed on the routed
# database, the next session's first new instance broke the instance table
# (a well tap lost, filler placement stopped on signal 11). A late group
# therefore stays late, and the window of the partitions' registers holds
# it.
set block [ord::get_db_block]
set tolerance [expr { $::env(CLOCK_ECO_TOLERANCE_PS) * 1e-12 }]
set ::chains [last_chain_number]
test_mode_clocks 1
report_worst_slack -max

# The middle of the early and late arrival at the slow corner
proc pin_middle { pin } {
  set times {}
  set vertex [lindex [[get_pins $pin] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ slow } [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }
}

# PARTITION WINDOW
# Each partition's registers arrive at its pin's arrival plus its own
# insertion, from the earliest to the latest sink of its report.
set spans {}
foreach {master report} [list fcu_tile $::env(TILE_CLOCK_REPORT) fcu_link_select $::env(LINK_SELECT_CLOCK_REPORT)] {
  foreach clock {clk ring_clk} {
    dict set spans $master $clock [partition_sinks $report $clock]
  }
}
set earliest 1.0
set latest 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach clock {clk ring_clk} {
    set arrival [pin_middle [$inst getName]/$clock]
    lassign [dict get $spans [[$inst getMaster] getName] $clock] least most
    set earliest [expr { min($earliest, $arrival + $least) }]
    set latest [expr { max($latest, $arrival + $most) }]
  }
}
set ::target [expr { ($earliest + $latest) / 2 }]
puts [format "Clock ECO: partition registers %.1f to %.1f ps at SS, target %.1f ps" \
  [expr { $earliest * 1e12 }] [expr { $latest * 1e12 }] [expr { $::target * 1e12 }]]

# CLOCK TREE BELOW THE BRANCHES
# A node is a clock net. Its own group is the registers on it, those behind
# its clock gates included, and its children are the nets of the buffers
# and delay stages that it drives. A partition pin on a net holds that net.
proc clock_node { net } {
  set node [dict create net $net own {} pins {} children {} fixed 0]
  foreach load [input_loads $net] {
    set inst [$load getInst]
    set master [$inst getMaster]
    set name [$inst getName]/[[$load getMTerm] getName]
    if { [$master isBlock] } {
      dict set node fixed 1
    } elseif { [string match ICG* [$master getName]] } {
      dict lappend node own $load
      dict set node pins [concat [dict get $node pins] [register_pins [[$inst getFirstOutput] getNet]]]
    } elseif { [get_property [get_pins $name] is_register_clock] } {
      dict lappend node own $load
      dict lappend node pins $name
    } else {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        dict lappend node children [clock_node [$output getNet]]
      }
    }
  }
  if { [llength [dict get $node pins]] } {
    set times [lmap pin [dict get $node pins] { pin_middle $pin }]
    dict set node early [expr { $::target - [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  return $node
}

# The lead of every group below a node, and whether a partition pin is there
proc node_leads { node } {
  set leads {}
  if { [dict exists $node early] } {
    lappend leads [dict get $node early]
  }
  foreach child [dict get $node children] {
    lappend leads {*}[node_leads $child]
  }
  return $leads
}

proc node_fixed { node } {
  if { [dict get $node fixed] } {
    return 1
  }
  foreach child [dict get $node children] {
    if { [node_fixed $child] } {
      return 1
    }
  }
  return 0
}

# A chain of CLOCK_DELAY_CELL stages and one CLOCK_TRIM_CELL at its end, the
# trim driving the loads, whose nominal delay comes nearest the lead
# without leaving any group of the node later than the tolerance.
proc chain_plan { leads } {
  set least [tcl::mathfunc::min {*}$leads]
  set coarse [stage_delay $::env(CLOCK_DELAY_CELL)]
  set fine [stage_delay $::env(CLOCK_TRIM_CELL)]
  set best {}
  set best_miss 1.0
  for { set coarse_count 0 } { $coarse_count <= 4 } { incr coarse_count } {
    for { set fine_count 1 } { $fine_count <= 3 } { incr fine_count } {
      set delay [expr { $coarse_count * $coarse + $fine_count * $fine }]
      if { $delay > $least + $::tolerance } {
        continue
      }
      set miss [tcl::mathfunc::max {*}[lmap lead $leads { expr { abs($lead - $delay) } }]]
      if { $miss < $best_miss - 1e-13 } {
        set best_miss $miss
        set best [concat [lrepeat $coarse_count $::env(CLOCK_DELAY_CELL)] [lrepeat $fine_count $::env(CLOCK_TRIM_CELL)]]
      }
    }
  }
  return $best
}

proc plan_delay { plan } {
  tcl::mathop::+ 0 {*}[lmap master $plan { stage_delay $master }]
}

proc node_name { net } {
  regsub -all {[/.\[\]]} [string map {_branch_net "" clknet_ ""} [$net getName]] _
}

# The new stages stand beside the net's driver, so that the last one drives
# the loads over the net's old route.
proc chain_at { net loads plan } {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set tail [delay_chain $net $loads $plan [node_name $net] [list $x $y]]
  lappend ::touched $net
  set output $tail
  while { $output ne $net } {
    set inst [[$output getFirstOutput] getInst]
    lappend ::added $inst
    lappend ::touched $output
    set output [[$inst findITerm A] getNet]
  }
  return $tail
}

# Settles a node whose groups have already moved by shift
proc settle { node shift } {
  set net [dict get $node net]
  set leads [lmap lead [node_leads $node] { expr { $lead - $shift } }]
  set early_all [expr { [llength $leads] && [tcl::mathfunc::min {*}$leads] > $::tolerance }]
  if { ![node_fixed $node] && $early_all } {
    set plan [chain_plan $leads]
    if { [llength $plan] } {
      set net [chain_at $net [input_loads $net] $plan]
      set shift [expr { $shift + [plan_delay $plan] }]
    }
  }

  if { [dict exists $node early] } {
    set lead [expr { [dict get $node early] - $shift }]
    set plan [expr { $lead > $::tolerance ? [chain_plan [list $lead]] : {} }]
    if { [llength $plan] } {
      chain_at $net [dict get $node own] $plan
      set lead [expr { $lead - [plan_delay $plan] }]
    }
    puts [format "Clock ECO: %-58s %3d registers %6.1f ps, planned %6.1f ps" [$net getName] \
      [llength [dict get $node pins]] [expr { ($::target - [dict get $node early]) * 1e12 }] \
      [expr { ($::target - $lead) * 1e12 }]]
  }
  foreach child [dict get $node children] {
    settle $child $shift
  }
}

# MEASURE AND PLAN
# The tree is read in full before any change, since a change clears the
# timer's arrivals.
set roots {}
foreach inst [$block getInsts] {
  if { [string match *_branch [$inst getName]] } {
    lappend roots [clock_node [[$inst findITerm Y] getNet]]
  }
}
set ::touched {}
set ::added {}
set leads {}
foreach root $roots {
  lappend leads {*}[node_leads $root]
}
set spread [expr { ([tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]) * 1e12 }]
puts [format "Clock ECO: top register groups %.1f to %.1f ps before, %.1f ps apart" \
  [expr { ($::target - [tcl::mathfunc::max {*}$leads]) * 1e12 }] \
  [expr { ($::target - [tcl::mathfunc::min {*}$leads]) * 1e12 }] $spread]

set locked [lock_placed]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach root $roots {
  settle $root 0.0
}
puts "Clock ECO: [llength $::added] stages added"
test_mode_clocks 0

# ROUTE
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
wires_off [lsort -unique $::touched]
global_route -end_incremental
if { [llength $::added] } {
  detailed_route {*}[route_arguments] -verbose 1
}
global_connect
if { ![file exists $::env(RESULTS_DIR)/5_2_route_unbalanced.odb] } {
  file copy $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_unbalanced.odb
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
