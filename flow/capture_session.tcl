source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CAPTURE SESSION
# The database named by the caller, read in capture mode (test_mode 1,
# scan_en 0), in which both clock domains run on the test clock.
read_db $::capture_database
set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1

# The constraints give the ring pin the difference of the two trees' mean
# arrival, measured when they are read, so the caller's parasitics come
# first. Read ahead of the wires, the routed tile's difference came out at
# 38.6 ps for the 82.2 ps that its extracted wires give, and the session
# passed 26 core-to-ring paths that sign-off's wires miss by 27.7 ps at FF
# (clean_3 taken on).
capture_parasitics

# The constraints end early in capture, which read_sdc does not allow.
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
