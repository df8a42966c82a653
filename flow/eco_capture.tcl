# CAPTURE HOLD ON THE ROUTED LAYOUT
# The capture repair after the tree met hold on estimated wires, and the
# routed tile still missed by 35.2 ps at FF on the ring node's responses from
# core to ring, the link select by 24.5 ps (clean_2). This session reads the
# routed database in capture with the extracted wires and lists every
# endpoint short of ECO_HOLD_MARGIN with the hold that it lacks. The ECO
# gives them hold buffers where func setup allows. The port budgets count
# from one corner's mean arrival, so each corner runs in a session of its own.
set ::capture_database $::env(RESULTS_DIR)/5_3_fillcell.odb
proc capture_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}
source $::env(FLOW_DIR)/capture_session.tcl

# The chain heads from the scan pins are repaired in the flow's own mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
report_worst_slack -min

# Where capture keeps two clocks, as in a partition, only the paths between
# them are listed. The flow's own mode times every path within one clock
# and the ECO repairs those itself, after its threshold voltage swaps. The
# list is made before the swaps, and in clean_4 it named 989 scan inputs of
# the tile that the swaps then mended: the 1,082 hold buffers that followed
# left the ECO's detailed route at 1,630 violations. At the top, capture has
# one clock through both trees, and every short endpoint is listed.
set clocks [all_clocks]
if { [llength $clocks] == 2 } {
  set pairs [list [lindex $clocks 0] [lindex $clocks 1] [lindex $clocks 1] [lindex $clocks 0]]
} else {
  set pairs {{} {}}
}
set margin [expr { $::env(ECO_HOLD_MARGIN) * 1e-12 }]
set listing [open $::env(RESULTS_DIR)/5_4_capture_ends_$::env(CORNERS).txt w]
set count 0
foreach {from to} $pairs {
  set between [expr { $from eq "" ? {} : [list -from $from -to $to] }]
  foreach path_end [find_timing_paths {*}$between -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    puts $listing [format "%s %.2f" [get_full_name $pin] [expr { ($margin - [$path_end slack]) * 1e12 }]]
    incr count
  }
}
close $listing
puts "ECO: $count capture endpoints short of hold"

# HOLD BUFFERS IN CAPTURE
# The ECO steps hold buffers down on the hold of the flow's own mode, where a
# port reset into a first stage and a path between the two clocks have no
# hold check. In clean_5 that took two buffers on the link select's reset
# inputs from HB4xp67 to HB1xp67, and capture then missed by 37.2 ps at FF.
# The worst capture hold through every hold buffer is listed here, and the
# ECO keeps it.
set listing [open $::env(RESULTS_DIR)/5_4_capture_buffers_$::env(CORNERS).txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^HB\dxp67_} [[$inst getMaster] getName]] } {
    continue
  }
  set worst 1.0
  foreach path_end [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min] {
    set worst [expr { min($worst, [$path_end slack]) }]
  }
  if { $worst < 1.0 } {
    puts $listing [format "%s %.2f" [$inst getName] [expr { $worst * 1e12 }]]
    incr count
  }
}
close $listing
puts "ECO: $count hold buffers on capture paths"
