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
}

source $::env(LEVEL_DIR)/test_mode_tree.tcl
