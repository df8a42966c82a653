include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/layout.mk

# CLOCK TREE
# Clock nets run on M4 and M5, under the tile's top layer. At 16 registers a
# gate the tile's skew at SS rose from 51 to 95 ps, so its gates take 24.
export CLOCK_LAYERS = M4 M5
export CLOCK_GATE_FANOUT = 24

# ECO
# The tile's hold read 2.0 ps at sign-off after an ECO aimed at 5 ps
# (tile_r9), and flat timing reads hold inside a partition 4 to 6 ps worse
# again, where the scan path into a lane missed by 1.1 ps (clean_2). At a
# 10 ps aim the ECO passed the scan path into
# gen_lane[3].difference_hysteresis[6] at 10 ps or more, the routing around
# its buffers left it 0.03 ps at sign-off and flat timing 0.0 ps short
# (clean_3 taken on). The aim covers that 10 ps of routing drift and the
# flat reading's 6 ps: 20 ps.
export ECO_HOLD_MARGIN = 20
