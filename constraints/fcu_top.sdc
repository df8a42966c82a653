# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without
# it, holds test_mode at 0 and leaves scan_en free, so that placement and
# repair see the shift paths beside the functional ones. The flat timing
# script also names capture (test_mode 1, scan_en 0), which sign-off does not
# run.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_VIEW)]} {
  # The hand-off views carry the functional paths.
  set mode func
}

# CORE CLOCK
set test_clock [expr {$mode in {shift capture}}]
set core_period [expr {$test_clock ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]

# RING CLOCK
# In shift and capture u_clock_mux drives the ring domain from clk, here and
# in every partition, so ring_clk reaches no register and is not declared.
if {!$test_clock} {
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional operation, with the ring clock and reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift on clk, with the resets taken straight from the pins
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # Scan capture, one clk pulse into the functional paths of both domains
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow keeps clk out of the ring domain by holding the clk side of
  # u_clock_mux at 0. Left free, it would let clk reach the ring flops beside
  # ring_clk. test_mode itself stays free, so that its net to every reset
  # bypass is buffered: held at 0 it was left unrepaired and reached 457 ps
  # of slew against 320.
  set ring_mux [get_cells -of_objects [get_pins -of_objects [get_nets ring_clock] -filter "direction==output"]]
  set_case_analysis 0 [get_pins -of_objects $ring_mux -filter "direction==input && lib_pin_name==B"]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The hand-off views are written with TIMING_VIEW set, because
# write_timing_model adds the clock pin's driver to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {$test_clock} {
  set ring $core
} else {
  set ring [at_mean_arrival ring_clk]
}

# DEPTH REPORTS
set_input_delay {*}$core -max 450 [get_ports {depth_valid[*] depth_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {depth_valid[*] depth_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {depth_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {depth_ready[*]}]

# RECEIVED CELLS
set_input_delay {*}$core -max 550 [get_ports {rx_valid rx_cell[*]}]
set_input_delay {*}$core -min 0 [get_ports {rx_valid rx_cell[*]}]
set_output_delay {*}$core -max 550 [get_ports rx_ready]
set_output_delay {*}$core -min 0 [get_ports rx_ready]

# LOOKUPS
set_input_delay {*}$core -max 400 [get_ports {lookup_valid lookup_dest[*]}]
set_input_delay {*}$core -min 0 [get_ports {lookup_valid lookup_dest[*]}]
set_output_delay {*}$core -max 400 [get_ports {lookup_ready result_valid result_bundle[*]}]
set_output_delay {*}$core -min 0 [get_ports {lookup_ready result_valid result_bundle[*]}]

# BROADCAST CELLS
set_input_delay {*}$core -max 550 [get_ports bcast_ready]
set_input_delay {*}$core -min 0 [get_ports bcast_ready]
set_output_delay {*}$core -max 550 [get_ports {bcast_valid bcast_cell[*]}]
set_output_delay {*}$core -min 0 [get_ports {bcast_valid bcast_cell[*]}]

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# Bit 16t+15 is u_tile<t>'s ring-domain chain, bit 79 u_link_select's and
# bit 87 the top's own.
set ring_chains {15 31 47 63 79 87}
set core_chains {}
for {set bit 0} {$bit < 88} {incr bit} {
  if {$bit ni $ring_chains} {
    lappend core_chains $bit
  }
}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set ring_scan_in [get_ports [lmap bit $ring_chains {format {scan_in[%d]} $bit}]]
set ring_scan_out [get_ports [lmap bit $ring_chains {format {scan_out[%d]} $bit}]]

# In func each chain shows its last flop at scan_out, on that flop's clock,
# so the scan pins keep the share of the period that they have in shift.
if {$test_clock} {
  set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
  set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$core -max 300 $core_scan_in
  set_input_delay {*}$ring -max 1500 $ring_scan_in
  set_output_delay {*}$core -max 300 $core_scan_out
  set_output_delay {*}$ring -max 1500 $ring_scan_out
}
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# The flow leaves scan_en free. It changes on the 10 ns test clock, so its
# setup into the core domain takes that cycle. Its hold is not repaired: both
# sign-off modes hold it constant, and with hold timed the top's repair
# strung hold buffers along it until its setup failed. These exceptions exist
# only in the flow and never in sign-off.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# In shift and capture the tester drives both resets on the test clock, and
# they reach the flops past the synchronizers, so they are timed like the
# scan pins.
# Otherwise they are asynchronous and enter through two-flop synchronizers
# here and in every partition, so they are bounded without clock latency and
# have no hold check.
# The zero input delays give each reset its clock, so that the timer counts
# the first stages as constrained.
if {$test_clock} {
  set_input_delay {*}$core -max 3000 [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}$core -min 0 [get_ports {rst_n ring_rst_n}]
} else {
  # The bound runs from the pin itself. Counted from the mean clock arrival,
  # as the port budgets are, it lost 350 ps of the core cycle to the ring
  # tree's arrival before the reset left the top.
  #
  # Both are bounded to one core period into every first stage, so every
  # instance sees a release in the same core cycle and leaves reset at most
  # one cycle of its clock after the others, the synchronizer's own
  # uncertainty. A tile sends nothing for 64 cycles after its core release,
  # and the top node holds ring_in_ready low for 8 ring cycles after its
  # ring release, so any order within that spread is safe.
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# The resets also reach the synchronizers' first stages as data, which the
# scan flops do not sample in shift, so as in the partitions the hold check
# there is left out and no hold buffer goes on the functional path.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_core_reset_sync.u_sync.sync_first*/D u_ring_reset_sync.u_sync.sync_first*/D}]
}

# RING NODE CROSSING
# These are the only paths between clk and ring_clk. Each is bounded to one
# core cycle without clock latency and has no hold check, and each names the
# registers at both ends, so that the scan paths through them stay timed. In
# shift both ends run on clk, and the paths end at D pins that the scan flops
# do not sample while scan_en is 1. The scan flush simulation shifts every
# chain through these registers with the functional logic running, and is the
# test that a value at those D pins never reaches a chain in shift. In capture
# the D pins are sampled on that one edge, so these paths keep their full
# setup and hold checks and none of the exceptions below applies.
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
