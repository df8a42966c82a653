# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without
# it and leaves test_mode and scan_en free, so that placement and repair see
# the shift paths beside the functional ones. The views that the top is built
# on carry the functional paths, because the top holds test_mode at 0 to
# keep clk off its ring clock mux. The flat timing script also names capture
# (test_mode 1, scan_en 0), which sign-off does not run.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_VIEW)]} {
  set mode func
}

# CORE CLOCK
set test_clock [expr {$mode in {shift capture}}]
set core_period [expr {$test_clock ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]

# RING CLOCK
# In shift and capture the top's clock mux drives this pin with the 100 MHz
# test clock.
set ring_period [expr {$test_clock ? 10000 : 5000}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional operation, with the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift, with the resets taken straight from the pins
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # Scan capture, one test clock pulse into the functional paths
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DESIGN RULES
# The flow splits nets above 32 loads. A decoded enable of 113 loads, on one
# SLVT buffer, came out of routing at 347 ps of slew against 320 ps, over
# what repair had estimated from the placement.
if {$mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The state RAMs have a typical view only, so their delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Views for the top are written with TIMING_VIEW set, because
# write_timing_model adds the clock pin's driver to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# CAPTURE TREES
# In capture one test clock edge reaches both pins. The top builds the ring
# branch so that the ring registers meet the core registers' arrival target,
# so the ring pin is given the difference of the two trees' mean insertion.
# The two branches may still differ by the 70 ps of branch and corner spread,
# which is added to the uncertainty between the trees.
if {$mode eq "capture"} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  set ring_lag [expr {[mean_clock_arrival clk] - [mean_clock_arrival ring_clk]}]
  set_clock_latency -source $ring_lag [get_clocks ring_clk]
  set trees [list [get_clocks clk] [get_clocks ring_clk]]
  foreach {from to} [concat $trees [lreverse $trees]] {
    set_clock_uncertainty -setup 100 -from $from -to $to
    set_clock_uncertainty -hold 80 -from $from -to $to
  }
}

# PORT BUDGETS
# Every data pin is registered inside the tile, and the budgets count from the
# mean clock arrival at the tile's registers. The minimum delays cover the
# spread between the tile's clock and the top registers that face it, so the
# tile closes hold on its own pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# DEPTH REPORTS
# Driven straight from the top's north pins, so these see the top's 450 ps
# budget, its port buffer and the branch term. The early side is -40 ps
# rather than -50 ps, so that the hold buffers at these pins leave the depth
# buffer room for a 590 ps maximum.
set_input_delay {*}$core -max 540 [get_ports depth_valid]
set_input_delay {*}$core -max 590 [get_ports {depth_data[*]}]
set_input_delay {*}$core -min -40 [get_ports {depth_valid depth_data[*]}]
set_output_delay {*}$core -max 520 [get_ports depth_ready]
set_output_delay {*}$core -min -50 [get_ports depth_ready]

# LEVEL BEATS
# The level station's input logic and the route through the channel take most
# of the cycle, so the tile keeps about 300 ps for its own outputs. The
# station hangs on this tile's own clock branch, so only the corner term and
# the OCV of the two trees below the branch separate its registers from the
# tile's, and the early side is -60 ps. At -100 ps the hold buffers that FF
# called for on level_valid did not fit under its 690 ps maximum at SS, and
# the flow left it 42 ps short.
set_output_delay {*}$core -max 640 [get_ports {level_data[*]}]
set_output_delay {*}$core -max 690 [get_ports level_valid]
set_output_delay {*}$core -min -60 [get_ports {level_valid level_data[*]}]
set_input_delay {*}$core -max 420 [get_ports level_ready]
set_input_delay {*}$core -min -60 [get_ports level_ready]

# RING
# The ring tree is balanced to an arrival target like the core tree, so the
# ring pins take the core pins' hold margin. A hop runs from one partition to
# the next across the die. node_id is a strap at the top and is timed with the
# header that it is compared with.
set_input_delay {*}$ring -max 1200 [get_ports {ring_in_* node_id[*]}]
set_input_delay {*}$ring -min -100 [get_ports {ring_in_* node_id[*]}]
set_output_delay {*}$ring -max 1200 [get_ports ring_out_*]
set_output_delay {*}$ring -min -100 [get_ports ring_out_*]

# SCAN
# Chain 15 holds the ring-domain flops. The scan pins are wired across the
# top from its test pins, and in func they show each chain's last flop.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
if {$test_clock} {
  set_input_delay {*}$core -max 3400 $core_scan_in
  set_input_delay {*}$ring -max 3400 [get_ports {scan_in[15]}]
  set_output_delay {*}$core -max 3500 $core_scan_out
  set_output_delay {*}$ring -max 3400 [get_ports {scan_out[15]}]
} else {
  set_input_delay {*}$core -max 650 $core_scan_in
  set_input_delay {*}$ring -max 1850 [get_ports {scan_in[15]}]
  set_output_delay {*}$core -max 770 $core_scan_out
  set_output_delay {*}$ring -max 1850 [get_ports {scan_out[15]}]
}
# The chain heads take -30 ps, inside the 45 ps that run 7's contexts left
# on this group. At -50 ps the flow stopped at one hold buffer on six chain
# heads and left them 22 ps short at FF.
# The chain tails drive the top's scan_out ports through the top's own
# buffers, and the placed top of the release run clean_2 left 116 ps of hold
# over the old -50 ps in every tile. At -50 ps the tails missed by up to 2.8 ps at
# FF, where a hold buffer does not fit the 770 ps func window. They take
# 0 ps, which leaves 66 ps of that context.
set_input_delay {*}$core -min -30 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -min -60 [get_ports {scan_out[15]}]

# The ring chain's input keeps room for a ring tree that trails the core
# tree, as it did by up to 190 ps in shift before the ring tree had an
# arrival target. Its hold buffers cost nothing in the ring or test cycle.
# The flow takes the shift figure, or hold repair never sees it.
set_input_delay {*}$ring -min [expr {$mode eq "func" ? -100 : -170}] [get_ports {scan_in[15]}]

# RESETS AND TEST CONTROLS
# In shift and capture the tester drives both resets on the test clock, and
# they reach the flops past the synchronizers, so they are timed like the
# scan pins. In func they are asynchronous and enter through two-flop
# synchronizers, so they are bounded without clock latency and have no hold
# check. The zero input delays give each reset its clock, so that the timer
# counts the first stages as constrained.
# ring_rst_n comes straight from a top port like rst_n and takes its -50 ps.
# At -200 ps its hold buffers sat on the wire into the ring reset
# synchronizer and broke the functional 1,000 ps bound.
# The late ends are the placed top's: the top's 3,000 ps port budget and its
# buffered wire to the four tiles gave ring_rst_n windows up to 3,473 ps at
# SS in shift, against the ring branches' mean (flat timing of clean_3 taken
# on), and rst_n windows up to 3,402.6 ps against the core branches' mean
# (flat timing of clean_6, where the top's repair after global routing puts
# two repeaters on the rst_n wire for the partition pins' slew). Both take
# 3,550 ps: 77 ps over ring_rst_n's latest and 147 ps over rst_n's. Both
# leave the tile over 6 ns of its 10 ns test cycle.
if {$test_clock} {
  set_input_delay {*}$core -max 3550 [get_ports rst_n]
  set_input_delay {*}$core -min -50 [get_ports rst_n]
  set_input_delay {*}$ring -max 3550 [get_ports ring_rst_n]
  set_input_delay {*}$ring -min -50 [get_ports ring_rst_n]
} elseif {$mode eq "flow"} {
  # The flow times the resets and test controls as shift does, so that the
  # reset bypass and the scan enable get hold repair. They change on the
  # 10 ns test clock, so setup into the core domain takes that cycle and hold
  # stays on the same edge. The ring domain runs at 5 ns in the flow and
  # keeps its single cycle. These exceptions exist only in the flow and never
  # in sign-off.
  set test_controls [get_ports {rst_n test_mode scan_en}]
  set_input_delay {*}$core -max 0 $test_controls
  set_input_delay {*}$core -min -50 $test_controls
  set_input_delay {*}$ring -max 0 [get_ports ring_rst_n]
  set_input_delay {*}$ring -min -50 [get_ports ring_rst_n]
  set_multicycle_path -setup 10 -from $test_controls -to [get_clocks clk]
  set_multicycle_path -hold 9 -from $test_controls -to [get_clocks clk]
} else {
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_input_delay {*}$ring 0 [get_ports ring_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# The port resets also reach the synchronizers' first stages as data. In shift
# those flops take their scan input, so their hold check there is left out,
# and the hold buffers that the shift budget calls for go on the bypass to the
# rest of each domain and never on the functional path into a first stage.
# The flow takes the same exception, since in func these paths have no hold
# check at all. The scan flush simulation, which shifts every chain with the
# resets toggling through the functional logic, is the test that a first
# stage's D pin never reaches a chain in shift.
if {$mode in {shift flow}} {
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_core_reset_sync.u_sync.sync_first*/D u_ring_reset_sync.u_sync.sync_first*/D}]
}

# RING NODE CROSSING
# These are the only paths between clk and ring_clk. Each is bounded to one
# core cycle without clock latency and has no hold check, and each names the
# registers at both ends, so that the scan paths through them stay timed.
# In capture both ends take the same test clock edge, so these paths keep
# their full setup and hold checks and none of the exceptions below applies.
if {$mode eq "capture"} {
  return
}

# Request, acknowledge and core availability cross through two-flop
# synchronizers, which take any arrival, so only the wire into the first
# stage is bounded.
set first_stages [get_pins {
  u_ring_node.u_core_access.u_request_sync.sync_first*/D
  u_ring_node.u_acknowledge_sync.sync_first*/D
  u_ring_node.u_core_available_sync.sync_first*/D
}]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Operation, address and write data are held in the node's packet registers
# while the request is high, and the core loads them only after its
# synchronized request has risen.
set packet [get_cells {u_ring_node.header* u_ring_node.data_low* u_ring_node.data_high*}]
set command [get_pins {
  u_ring_node.u_core_access.reg_op*/D
  u_ring_node.u_core_access.reg_address*/D
  u_ring_node.u_core_access.reg_write_data*/D
}]
set_max_delay 1000 -ignore_clock_latency -from $packet -to $command
set_false_path -hold -from $packet -to $command

# Read data and error are held in the core's response registers while the
# acknowledge is high, and the node loads them, through its packet clock
# gates, only after its synchronized acknowledge has risen.
set response [get_cells {
  u_ring_node.u_core_access.response_error*
  u_ring_node.u_core_access.response_data*
}]
set packet_inputs [get_pins {
  u_ring_node.header*/D
  u_ring_node.data_low*/D
  u_ring_node.data_high*/D
  u_ring_node.u_data_low_gate.u_icg/ENA
  u_ring_node.u_data_high_gate.u_icg/ENA
}]
set_max_delay 1000 -ignore_clock_latency -from $response -to $packet_inputs
set_false_path -hold -from $response -to $packet_inputs
