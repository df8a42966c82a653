include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/layout.mk

# CLOCK TREE
# Clock nets run on M4 and M5, under the tile's top layer. At 16 registers a
# gate the tile's skew at SS rose from 51 to 95 ps, so its gates take 24.
export CLOCK_LAYERS = M4 M5
export CLOCK_GATE_FANOUT = 24

# ECO
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone (clean_2, clean_3 taken on). Up to tile_r12 the ECO's
# buffer step had taken its bound as 0 ps, through a unit slip, and sign-off
# then read the tile's hold within 3 ps of the ECO's view on either side
# (scan_out[7] at -2.8 ps in tile_r12). The aim of 10 ps covers both.
export ECO_HOLD_MARGIN = 10

# The ECO read the depth_valid path into the head gate's enable at +3.8 ps
# and sign-off at -1.3 ps (tile_r12), so its routing and extraction drift by
# about 5 ps against its 5 ps aim. The tile's setup aim is 15 ps.
export ECO_SETUP_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_pre.tcl
