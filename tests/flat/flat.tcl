proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc emit {args} {
  puts $::results [join $args \t]
}

proc partition_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::flat_partitions && [string first / $name] > 0 ? $head : "top"}
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach lib $flat_libs { read_liberty $lib }
foreach netlist $flat_netlists { read_verilog $netlist }
link_design $flat_design

# PARASITICS
# Each SPEF is read with its own divider, as the extractor wrote it.
proc read_parasitics {} {
  foreach {path file} $::flat_spefs {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}
read_parasitics

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $flat_mode
cd $flat_root
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $flat_sdc

# Where the top's constraints set no derate on a partition's RAM, run.py
# passes that partition's own 10% cell derate lines, applied here.
foreach line $flat_derates { eval $line }

# The partitions' ring node crossings are bounded in their own constraints
# only, so those lines are applied again inside each instance. In capture
# they are ordinary paths of one clock and keep their checks.
if {$flat_mode ne "capture"} {
  foreach {instance text} $flat_crossings {
    current_instance $instance
    eval $text
    current_instance
  }
}

set_propagated_clock [all_clocks]

# A port load set after the SPEF is timed wrongly until the SPEF is read
# again, so the parasitics are read once more.
if {$flat_reread} { read_parasitics }

set results [open $flat_out/results.tsv w]
foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period]
}

# SLACK
sta::worst_slack_cmd max
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  emit slack $side [ps $worst] [ps $tns] [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    emit worst $side [get_full_name [$end pin]] [ps [$end slack]]
  }
  sta::redirect_file_begin $flat_out/[expr {$side eq "max" ? "setup" : "hold"}].rpt
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
}

# UNCLOCKED AND UNCONSTRAINED
check_setup -verbose -no_clock -unconstrained_endpoints > $flat_out/check_setup.txt
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} { incr unclocked }
}
emit unclocked $unclocked

# PARASITIC ANNOTATION
# Drivers of nets without a load (tie cells, dummy clock loads) carry no
# parasitics. OpenSTA also reports the driver of every net that crosses a
# partition pin as unannotated. Both kinds are counted apart from the nets
# that lie inside one level.
report_parasitic_annotation -report_unannotated > $flat_out/annotation.txt
array set unannotated {}
set file [open $flat_out/annotation.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "annotation report names $name, which is no pin" }
  set owner [partition_of $name]
  set kind floating
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || ![$other is_load]} continue
    if {[partition_of [get_full_name $other]] ne $owner} {
      set kind boundary
    } elseif {$kind eq "floating"} {
      set kind loaded
    }
  }
  $pins finish
  set key $owner,$kind
  incr unannotated($key)
}
close $file
foreach owner [concat top $flat_partitions] {
  foreach kind {loaded floating boundary} {
    emit annotation $owner $kind [expr {[info exists unannotated($owner,$kind)] ? $unannotated($owner,$kind) : 0}]
  }
}

# CLOCK NETWORK
# The sinks behind a partition's clock pin are found by walking the clock
# network forward from the cells on that pin's inner net.
proc inner_pins {pin direction} {
  set instance [lindex [split [get_full_name $pin] /] 0]
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf]} continue
    if {[partition_of [get_full_name $other]] ne $instance} continue
    if {$direction eq "load" && [$other is_load]} { lappend found $other }
    if {$direction eq "driver" && [$other is_driver]} { lappend found $other }
  }
  $pins finish
  return $found
}

proc clock_sinks {starts} {
  set sinks {}
  set waiting {}
  foreach pin $starts { lappend waiting {*}[$pin vertices] }
  array set seen {}
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[info exists seen($vertex)]} continue
    set seen($vertex) 1
    set pin [$vertex pin]
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      if {[$edge is_disabled_constant]} continue
      lappend waiting [$edge to]
    }
    $edges finish
  }
  return $sinks
}

# Arrival of each clock's rising edge, early, late and midway, in the clock
# network (upright only).
proc clock_arrivals {pin} {
  array unset times
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        lappend times($clock,$side) [$path arrival]
      }
      $paths finish
    }
  }
  set found {}
  foreach key [array names times *,min] {
    set clock [lindex [split $key ,] 0]
    if {![info exists times($clock,max)]} continue
    set early [tcl::mathfunc::min {*}$times($clock,min)]
    set late [tcl::mathfunc::max {*}$times($clock,max)]
    lappend found $clock [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]]
  }
  return $found
}

# CAPTURE PATHS
# In capture one clk edge clocks both trees. Every violating path is listed
# with the tree that clocks its start and its end. The ring tree is walked
# from its root: the clock mux output at the top, or a partition's ring_clk
# pin.
proc ring_instances {root} {
  set found {}
  set waiting [$root vertices]
  array set seen {}
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[info exists seen($vertex)]} continue
    set seen($vertex) 1
    set pin [$vertex pin]
    if {![$pin is_top_level_port]} { dict set found [get_full_name [$pin instance]] 1 }
    if {[get_property $pin is_register_clock]} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      if {[$edge is_disabled_constant]} continue
      lappend waiting [$edge to]
    }
    $edges finish
  }
  return $found
}

proc tree {pin ring} {
  if {[$pin is_top_level_port]} { return port }
  expr {[dict exists $ring [get_full_name [$pin instance]]] ? "ring" : "core"}
}

if {$flat_mode eq "capture"} {
  if {[string match net:* $flat_ring_root]} {
    set root [get_pins -of_objects [get_nets [string range $flat_ring_root 4 end]] -filter "direction==output"]
  } else {
    set root [sta::find_pin [string range $flat_ring_root 5 end]]
  }
  if {[llength $root] != 1 || $root eq "NULL"} { error "ring tree root $flat_ring_root not found" }
  set ring [ring_instances $root]
  set registers 0
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $ring [get_full_name [$pin instance]]]} { incr registers }
  }
  emit ring $registers
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 0]
    foreach end $ends {
      set start [get_property $end startpoint]
      set stop [$end pin]
      emit crossing $side [ps [$end slack]] [get_full_name $start] [get_full_name $stop] \
        [tree $start $ring] [tree $stop $ring]
    }
  }
  close $results
  puts "FLAT SESSION DONE"
  return
}

array set domain {}
foreach instance $flat_partitions {
  foreach port {clk ring_clk} {
    set loads [inner_pins [get_pins $instance/$port] load]
    foreach load $loads {
      foreach {clock early late middle} [clock_arrivals $load] {
        emit branch $instance $port [get_full_name $load] $clock $early $late $middle
      }
    }
    foreach sink [clock_sinks $loads] { set domain([get_full_name $sink]) $port }
  }
}

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[string match fakeram* [get_name [[$pin instance] cell]]] ? "sram" : "flop"}]
  set partition [partition_of $name]
  set from [expr {[info exists domain($name)] ? $domain($name) : "-"}]
  set arrivals [clock_arrivals $pin]
  if {![llength $arrivals]} {
    emit sink $name $partition $kind $from - - - -
  }
  foreach {clock early late middle} $arrivals {
    emit sink $name $partition $kind $from $clock $early $late $middle
  }
}

# PARTITION PORTS
# Inputs give their arrival at the first cells inside the partition, for each
# launching clock. Outputs give the worst external path from their driver
# inside the partition to a top register on the budget's clock. A -from
# clock finds no path through a pin here, so run.py checks the launch clock.
proc data_arrivals {pin} {
  array unset times
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[string match "*(clock *" [$path tag]]} continue
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} continue
          lappend times($clock,$side) [$path arrival]
        }
        $paths finish
      }
    }
  }
  set found {}
  foreach key [array names times *,min] {
    set clock [lindex [split $key ,] 0]
    if {![info exists times($clock,max)]} continue
    lappend found $clock [ps [tcl::mathfunc::min {*}$times($clock,min)]] \
      [ps [tcl::mathfunc::max {*}$times($clock,max)]]
  }
  return $found
}

proc constant {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} { return 0 }
  }
  expr {[llength $pins] > 0}
}

proc ring_port {port} {
  foreach pattern $::flat_ring_ports {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
  }
  return 0
}

foreach instance $flat_partitions {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [sta::pin_direction $pin]
    if {$port in {clk ring_clk}} continue
    if {$direction eq "input"} {
      set loads [inner_pins $pin load]
      emit port $instance $port input [llength $loads] [constant $loads]
      foreach load $loads {
        foreach {clock early late} [data_arrivals $load] {
          emit arrival $instance $port [get_full_name $load] $clock $early $late
        }
      }
    } elseif {$direction eq "output"} {
      set drivers [inner_pins $pin driver]
      emit port $instance $port output [llength $drivers] [constant $drivers]
      set port_clock [expr {$flat_mode ne "shift" && [ring_port $port] ? "ring_clk" : "clk"}]
      foreach driver $drivers {
        foreach side {max min} {
          sta::redirect_string_begin
          report_checks -through $driver -to [get_clocks $port_clock] \
            -path_delay $side -format json -group_path_count 1 -endpoint_path_count 1
          set text [sta::redirect_string_end]
          emit external $instance $port [get_full_name $driver] $side \
            [string map {\n " " \t " "} $text]
        }
      }
    }
  }
}

close $results
puts "FLAT SESSION DONE"
