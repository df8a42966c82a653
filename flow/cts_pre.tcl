# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, about 2.5 times the
# layers that the tree is routed on.
set_wire_rc -clock -layers $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/hold_buffers.tcl

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the net here and
# joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# CLOCK GATES
# Every clock gate drives its registers directly, so that a gated register
# is the same number of stages from the root as a free one. The tree is then
# built on the root nets alone. A gate whose registers are more than
# CLOCK_GATE_FANOUT, or spread over more than CLOCK_GATE_SPAN um of half
# perimeter, is copied, each copy taking a compact group of them. Every gate
# is sized to CLOCK_GATE_CELL and placed at the middle of its group.
# A group whose box overlaps a macro is split too, since its members lie
# on two sides of the macro or round its corner. In clean_3 one gate copy of
# the tile served four registers beside the state RAMs' pin edge and four
# below the RAMs; its middle fell on a RAM, legalization put it below, and
# the router took its leaf round the crowded pin edge through 134 um of wire
# for 33 um of half perimeter, 140 ps of slew at TT against 60 ps. Splitting
# only on the middle left clean_12's copy63 of the tile, whose middle lay
# west of the RAMs and one of whose five registers lay under the lowest
# RAM's pin corner: the router took that leaf west to x 7 um and down to
# y 35 um and back, 111 ps at TT.
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::macro_boxes [$inst getBBox]
  }
}
proc on_macro { x_min y_min x_max y_max } {
  foreach box $::macro_boxes {
    if { $x_max >= [$box xMin] && $x_min <= [$box xMax] && $y_max >= [$box yMin] && $y_min <= [$box yMax] } {
      return 1
    }
  }
  return 0
}
proc split_sinks { sinks } {
  set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr { $x_max - $x_min }]
  set height [expr { $y_max - $y_min }]
  set span [expr { double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { [llength $sinks] <= $::env(CLOCK_GATE_FANOUT) && $span <= $::env(CLOCK_GATE_SPAN)
       && ([llength $sinks] == 1 || ![on_macro $x_min $y_min $x_max $y_max]) } {
    return [list $sinks]
  }
  set axis [expr { $width > $height ? 1 : 2 }]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr { [lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis] }
  }} $axis] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_sinks [lrange $sorted $half end]]]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master

  set driver $gate
  foreach group [split_sinks $sinks] {
    if { $driver eq "" } {
      incr copies
      set name [$gate getName]_copy$copies
      set driver [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $driver setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $driver setPlacementStatus PLACED
    set driver ""
  }
}
puts "Clock gates: [llength $gates] sized to $::env(CLOCK_GATE_CELL), $copies copies added"
