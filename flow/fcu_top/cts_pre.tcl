# The clock gates are sized and copied as in the partitions.
source $::env(FLOW_DIR)/cts_pre.tcl

# CLOCK BRANCHES
# Each partition hangs on a branch buffer beside its clock pin, one for clk
# and one for the ring clock. The top registers that face a partition join
# that partition's clk branch, so that the shared path cancels in hold at the
# boundary, and the rest of the top's registers get a branch of their own.
# The partitions' clock pins are taken off the nets while the tree is built
# below the branch buffers, and are joined again in the post-tree hook,
# where every branch is delayed to the arrival of the slowest one.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set partitions {u_tile0 u_tile1 u_tile2 u_tile3 u_link_select}
set facing {
  u_tile0 {u_level_station0.*}
  u_tile1 {u_level_station1.*}
  u_tile2 {u_level_station2.*}
  u_tile3 {u_level_station3.*}
  u_link_select {u_receive_station.* request_* result_* u_request_gate.* partition_rx_open*}
}

proc new_branch { name driver_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BRANCH_CELL)] $name]
  [$buffer findITerm A] connect $driver_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set ring_net [[[$block findInst u_tile0] findITerm ring_clk] getNet]
set ::partition_clock_pins {}
set ::register_branches {}
set ::mux_clock_pins {}
set branch_nets {}

# RING TRUNK
# The ring clock's root lies west of the link select, and the tree builder
# fed u_tile2 and u_tile3 from a buffer south of it. The router took that
# net 540 um round the link select for 93 um of half perimeter, and the two
# branches arrived 180 ps after the other tiles' (top_r12). The tiles' ring
# branches hang on one trunk buffer in the channel above the link select.
set tile_x 0
set tile_y {}
foreach partition $partitions {
  if { [string match u_tile* $partition] } {
    lassign [[[$block findInst $partition] findITerm ring_clk] getAvgXY] found x y
    incr tile_x $x
    set edge [[[$block findInst $partition] getBBox] yMin]
    set tile_y [expr { $tile_y eq "" ? $edge : min($tile_y, $edge) }]
  }
}
set ring_trunk [new_branch ring_clk_trunk $ring_net [expr { $tile_x / 4 }] [expr { $tile_y - 5 * $microns }]]

foreach {root pin} [list $clock_net clk $ring_net ring_clk] {
  foreach partition $partitions {
    set iterm [[$block findInst $partition] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set box [[$block findInst $partition] getBBox]

    # Two micrometres below the partition's south edge, in the channel
    set driver $root
    if { $pin eq "ring_clk" && [string match u_tile* $partition] } {
      set driver $ring_trunk
    }
    set net [new_branch ${partition}_${pin}_branch $driver $x [expr { [$box yMin] - 2 * $microns }]]
    $iterm disconnect
    lappend ::partition_clock_pins [list $iterm $net $partition $pin]
    lappend branch_nets [$net getName]

    if { $pin eq "clk" } {
      foreach sink [$root getITerms] {
        if { ![$sink isInputSignal] } {
          continue
        }
        set name [[$sink getInst] getName]
        foreach pattern [dict get $facing $partition] {
          if { [string match $pattern $name] && $name ne "${partition}_${pin}_branch" } {
            $sink disconnect
            $sink connect $net
            break
          }
        }
      }
    }
  }

  # The top's other registers, grouped by module and by 75 um columns, so
  # that no group spreads across the die. Each group's branch buffer stands
  # at the middle of its registers.
  set columns {}
  foreach sink [$root getITerms] {
    set name [[$sink getInst] getName]
    if { ![$sink isInputSignal] || [string match *_branch $name] || $name eq "ring_clk_trunk" } {
      continue
    }

    # The clock mux's test side is taken off the root net here and joined
    # to the clk port's own net after the tree is built, so that the ring
    # domain's test clock does not pass through the core tree's root.
    if { ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[[$sink getInst] getMaster] getName]] } {
      if { $pin eq "clk" } {
        lappend ::mux_clock_pins $sink
        $sink disconnect
      }
      continue
    }
    lassign [$sink getAvgXY] found x y
    set module [expr { [string first . $name] > 0 ? [lindex [split $name .] 0] : "top" }]
    dict lappend columns ${module}_[expr { $x / (75 * $microns) }] $sink
  }
  dict for {column sinks} $columns {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $sinks]
    set net [new_branch top_${column}_${pin}_branch $root [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    lappend branch_nets [$net getName]
    lappend ::register_branches [list $pin $net]
  }
  puts "[$root getName]: [llength $partitions] partition branches and [dict size $columns] groups of top registers"
}
if { [llength $::mux_clock_pins] != 1 } {
  error "expected one clock mux gate on the clk root, found [llength $::mux_clock_pins]"
}

# The root nets are built to the branch buffers, and each branch to its
# own registers and gates.
set ::env(CTS_ARGS) [concat [list -clk_nets [concat [$clock_net getName] [$ring_net getName] [$ring_trunk getName] $branch_nets]] \
  $::env(CTS_BRANCH_ARGS)]
puts "Clock tree arguments: $::env(CTS_ARGS)"
