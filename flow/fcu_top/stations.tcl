# LEVEL STATIONS
# Each tile's level station goes in the channel under its tile, beside the
# tile's level pins and on its clock branch. Left to itself, the timing-driven
# placer pulled all four toward the packer in the east and spread
# u_level_station0 from x 99 to 286 um, and a placement region for each
# station made the global placer diverge (GPL-0305). The cells are moved
# here after global placement, in their order along x, and the resizer and
# the detailed placer take them from there.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set link_select [[$block findInst u_link_select] getBBox]

foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set box [[$block findInst $tile] getBBox]
  set station u_level_station[string index $tile end]
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match $station.* [$inst getName]] } {
      lappend cells $inst
    }
  }
  if { ![llength $cells] } {
    error "no cells of $station"
  }
  set cells [lsort -integer -command [list apply {{a b} {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
  }}] $cells]

  # The middle row of the channel
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$link_select yMax] && [$row_box yMax] <= [$box yMin]
         && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] } {
      lappend rows [$row_box yMin]
    }
  }
  if { ![llength $rows] } {
    error "no rows under $tile"
  }
  set rows [lsort -integer -unique $rows]
  set y [lindex $rows [expr { [llength $rows] / 2 }]]
  set step [expr { ([$box xMax] - [$box xMin]) / ([llength $cells] + 1) }]
  set x [$box xMin]
  foreach inst $cells {
    incr x $step
    $inst setLocation $x $y
  }
  puts "$station: [llength $cells] cells under $tile"

  # Synthesis leaves some cells between a station's registers and the
  # tile's pins outside the station, such as the inverter after the in_ready
  # register, which also feeds the packer. In clean_9 the placer left that
  # inverter beside the packer, 115 um east of u_level_station1, and the net
  # to the tile's level_ready pin ran there and back, 6.3 ps over the tile's
  # budget in context. Each such cell is moved beside the pin that it drives,
  # in the station's row.
  set moved 0
  foreach iterm [[$block findInst $tile] getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [$iterm getNet]
    set chain {}
    set from_station 0
    while { 1 } {
      set driver ""
      foreach source [$net getITerms] {
        if { [$source isOutputSignal] } {
          set driver [$source getInst]
        }
      }
      if { $driver eq "" || [[$driver getMaster] isBlock] } {
        break
      }
      if { [string match $station.* [$driver getName]] } {
        set from_station 1
        break
      }
      set inputs [lmap input [$driver getITerms] {
        expr { [$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue] }
      }]
      if { [llength $inputs] != 1 } {
        break
      }
      lappend chain $driver
      set net [[lindex $inputs 0] getNet]
    }
    if { $from_station } {
      foreach inst $chain {
        $inst setLocation $pin_x $y
        incr moved
      }
    }
  }
  puts "$station: $moved cells between it and $tile moved beside the pins"

  # Synthesis also leaves each station register's load enable outside the
  # station, as two cells in front of its D pin that the packer's take signal
  # selects. In clean_12 the placer put all of them beside the packer, 30 to
  # 211 um east of their registers, and each level bit ran from the tile east
  # and back: 716 ps at u_tile0's level_data[28] against the 640 ps budget,
  # and 69,000 um more wire at the top than in clean_10. The cells that feed
  # only a station register, or only such cells, are moved beside it.
  set fed 0
  foreach inst $cells {
    set d [$inst findITerm D]
    if { $d eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$d getNet] eq "NULL" } {
      continue
    }
    set cone [list $inst]
    set frontier [list [$d getNet]]
    while { [llength $frontier] } {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set driver ""
      foreach source [$net getITerms] {
        if { [$source isOutputSignal] } {
          set driver [$source getInst]
        }
      }
      if { $driver eq "" || [[$driver getMaster] isBlock] || [string match $station.* [$driver getName]]
           || [lsearch -exact $cone $driver] >= 0 || [llength $cone] > 4 } {
        continue
      }
      set exclusive [expr { [llength [$net getBTerms]] == 0 }]
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [lsearch -exact $cone [$sink getInst]] < 0 } {
          set exclusive 0
        }
      }
      if { !$exclusive } {
        continue
      }
      lappend cone $driver
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend frontier [$input getNet]
        }
      }
    }
    lassign [$inst getLocation] x_reg y_reg
    foreach cell [lrange $cone 1 end] {
      $cell setLocation $x_reg $y_reg
      incr fed
    }
  }
  puts "$station: $fed cells in front of its registers moved beside them"
}

source $::env(LEVEL_DIR)/test_mode_tree.tcl
