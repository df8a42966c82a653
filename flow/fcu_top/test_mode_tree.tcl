# TEST MODE TREE
# test_mode runs from its south pin to every partition and to u_clock_mux.
# The resizer buffers neither the port nor its net, since the net ends on
# the clock mux's select, and it reached 527 ps of slew at SS against 320.
# A buffer beside the port drives the mux side, u_link_select and a trunk
# buffer in the channel under the tiles, which drives one buffer under each
# tile's pin.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm test_mode] getNet]

# The loads behind any buffers that placement's repair has put on the net
proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if { $cell ne "" && [get_property $cell is_buffer] && $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend ::old_buffers $inst
      lappend loads {*}[tree_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_buffer { name master input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set pin_box [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
set port_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set port_y [expr { [$pin_box yMax] + 2 * $microns }]
set ::old_buffers {}
set loads [tree_loads $port_net]
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $::old_buffers {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set root_net [tree_buffer test_mode_root BUFx8_ASAP7_75t_R $port_net $port_x $port_y]

set tiles {}
foreach iterm $loads {
  if { [string match u_tile* [[$iterm getInst] getName]] } {
    lappend tiles $iterm
  } else {
    $iterm connect $root_net
  }
}
if { [llength $tiles] != 4 } {
  error "test_mode reaches [llength $tiles] tiles, expected 4"
}

# Trunk in the channel, at the middle of the tile row
set low_x {}
set high_x {}
set channel_y {}
foreach iterm $tiles {
  set box [[$iterm getInst] getBBox]
  lappend low_x [$box xMin]
  lappend high_x [$box xMax]
  lappend channel_y [expr { [$box yMin] - 2 * $microns }]
}
set trunk_x [expr { ([tcl::mathfunc::min {*}$low_x] + [tcl::mathfunc::max {*}$high_x]) / 2 }]
set trunk_net [tree_buffer test_mode_trunk BUFx8_ASAP7_75t_R $root_net $trunk_x [tcl::mathfunc::min {*}$channel_y]]

foreach iterm $tiles {
  set tile [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set net [tree_buffer test_mode_$tile BUFx4_ASAP7_75t_R $trunk_net $x \
    [expr { [[[$iterm getInst] getBBox] yMin] - 2 * $microns }]]
  $iterm connect $net
}
puts "test_mode: [llength $loads] loads, [llength $::old_buffers] repair buffers taken out, [llength $tiles] tile buffers under a trunk"
