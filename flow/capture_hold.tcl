# CAPTURE MODE
# In capture both clock domains run on the test clock, so the ring node's
# crossings, asynchronous in func, are timed edge to edge. They missed hold
# by up to 65 ps at FF at every level in flat_8, because the flow's own mode
# never times them. The built tree is read in a session of its own with the
# capture constraints, and those misses are repaired before routing. In func
# the buffers lie on the crossings, whose 1,000 ps bound they leave intact.
set ::capture_database $::env(RESULTS_DIR)/4_cts.odb
proc capture_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}
source $::env(FLOW_DIR)/capture_session.tcl
# Estimated ahead of the constraints, the clock nets took the signal wires'
# values, which serve for the trees' mean arrival. With the clocks known,
# they take the clock layers' values for the repair.
estimate_parasitics -placement
source $::env(FLOW_DIR)/hold_buffers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The chain heads from the scan pins are repaired in the flow's own mode,
# where their func setup is seen.
set_false_path -hold -from [get_ports {scan_in[*]}]

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
