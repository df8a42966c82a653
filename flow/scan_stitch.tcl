# SCAN CHAIN STITCHING
# Runs after the first global placement, so that each chain follows the
# placed flops. A chain holds flops of one clock domain only, so no lockup
# latch is needed.
set block [ord::get_db_block]
set chain_length $::env(SCAN_CHAIN_LENGTH)

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drives a scan output port from the given net and removes the tie cell that
# the RTL left on the port, once nothing else reads it.
proc drive_scan_out { block name net } {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    $bterm disconnect
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if { [string match TIE* [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Flops whose clock pin is reached from a port, through buffers, clock gates
# and the test clock mux. Hardened partitions are not entered.
proc clocked_flops { block port } {
  set flops [dict create]
  set visited [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [string match SDFH* [$master getName]] } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          dict set flops [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Splits the flops into vertical strips of equal count. Each chain runs up the
# west half of its strip and back down the east half, so both of its ends lie
# at the south edge near the scan pins.
proc order_by_strips { flops strips } {
  set located [lmap inst $flops {
    concat $inst [$inst getLocation]
  }]
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  set chains {}
  for {set i 0} {$i < $strips} {incr i} {
    set first [expr { $i * $count / $strips }]
    set last [expr { ($i + 1) * $count / $strips - 1 }]
    set strip [lrange $located $first $last]
    set half [expr { [llength $strip] / 2 }]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest earlier flop that is not one.
proc keep_sync_off_end { chain } {
  set last [expr { [llength $chain] - 1 }]
  if { $last < 1 || ![string match *sync_first* [[lindex $chain $last] getName]] } {
    return $chain
  }
  for {set i [expr { $last - 1 }]} {$i >= 0} {incr i -1} {
    if { ![string match *sync_first* [[lindex $chain $i] getName]] } {
      set end [lindex $chain $last]
      lset chain $last [lindex $chain $i]
      lset chain $i $end
      return $chain
    }
  }
  error "chain holds only synchronizer first stages"
}

# PARTITION CHAINS
# At the top, each hardened partition carries its own chains between the top
# ports that the RTL wires to its scan_in pins.
set own_bits {}
set partition_chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  set net [$bterm getNet]
  set partition_pin ""
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
        set partition_pin $iterm
      }
    }
  }
  if { $partition_pin == "" } {
    lappend own_bits $bit
    continue
  }
  set partition [$partition_pin getInst]
  regexp {\[([0-9]+)\]} [[$partition_pin getMTerm] getName] -> partition_bit
  set out_net [output_net $block $partition "scan_out\[$partition_bit\]"]
  if { [[$block findBTerm "scan_out\[$bit\]"] getNet] != $out_net } {
    drive_scan_out $block "scan_out\[$bit\]" $out_net
  }
  lappend partition_chains [list $bit [$partition getName] $partition_bit]
}
set own_bits [lsort -integer $own_bits]
if { [llength $own_bits] < 2 } {
  error "the level needs a core and a ring scan chain, found ports for [llength $own_bits]"
}

# DOMAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
set ring_flops [clocked_flops $block ring_clk]
set core_reached [clocked_flops $block clk]
set core_flops {}
foreach inst $scan_flops {
  set name [$inst getName]
  if { [dict exists $ring_flops $name] } {
    continue
  }
  if { ![dict exists $core_reached $name] } {
    error "scan flop $name is clocked from neither clk nor ring_clk"
  }
  lappend core_flops $inst
}
set ring_flops [dict values $ring_flops]

set ring_bit [lindex $own_bits end]
set core_bits [lrange $own_bits 0 end-1]
if { [llength $ring_flops] > $chain_length } {
  error "[llength $ring_flops] ring-domain flops do not fit one chain of $chain_length"
}
if { [llength $core_flops] > $chain_length * [llength $core_bits] } {
  error "[llength $core_flops] core flops do not fit [llength $core_bits] chains of $chain_length"
}

# STITCHING
set scan_enable [scan_port_net $block scan_en]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_enable
}

set chains {}
foreach bit $core_bits chain [order_by_strips $core_flops [llength $core_bits]] {
  lappend chains [list $bit clk [keep_sync_off_end $chain]]
}
lappend chains [list $ring_bit ring_clk [keep_sync_off_end [lindex [order_by_strips $ring_flops 1] 0]]]

foreach entry $chains {
  lassign $entry bit domain chain
  set previous [scan_port_net $block "scan_in\[$bit\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }
  drive_scan_out $block "scan_out\[$bit\]" $previous
}

# CHAIN LIST
# Every SDFH shifts its inverted input, so a chain of n flops inverts the
# pattern n times.
set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "# design [$block getName]"
puts $file "# chain <bit> domain <clock> flops <count>, then the flops from scan_in to scan_out"
puts $file "# partition <bit> instance <name> bit <partition bit>"
foreach entry $chains {
  lassign $entry bit domain chain
  puts $file "chain $bit domain $domain flops [llength $chain]"
  foreach inst $chain {
    puts $file "  [$inst getName]"
  }
}
foreach entry $partition_chains {
  lassign $entry bit instance partition_bit
  puts $file "partition $bit instance $instance bit $partition_bit"
}
close $file

puts "Scan stitch: [llength $core_flops] core flops in [llength $core_bits] chains,\
  [llength $ring_flops] ring flops in chain $ring_bit,\
  [llength $partition_chains] partition chains"
