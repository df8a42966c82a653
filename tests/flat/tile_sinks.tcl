read_db $::env(DB)
set block [ord::get_db_block]

# A register or RAM input fed from an input port through buffers only
proc from_port { net depth } {
  if { $net eq "NULL" } {
    return 0
  }
  if { [$net getBTerms] ne "" } {
    return 1
  }
  set driver [$net getFirstOutput]
  if { $depth > 4 || $driver eq "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    return 0
  }
  return [from_port [[$inst findITerm A] getNet] [expr { $depth + 1 }]]
}

# CLOCK PINS BY KIND
# Each register and RAM clock pin is walked back to its port, counting the
# clock gates on the way.
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDF|DFF|fakeram)} $master] } {
    continue
  }
  set clock_pin [$inst findITerm [expr { [string match fakeram* $master] ? "clk" : "CLK" }]]
  set net [$clock_pin getNet]
  set gates 0
  set root -
  while { $net ne "NULL" } {
    if { [$net getBTerms] ne "" } {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    if { [string match ICG* [[$source getMaster] getName]] } {
      incr gates
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  set data [$inst findITerm D]
  set port [expr { $data ne "NULL" && [from_port [$data getNet] 0] }]
  puts $out [join [list [string map {\\ ""} [$inst getName]] $master $root $gates $port] \t]
}
close $out
