include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# With 24 registers a gate, as in the tile, the gated registers here spread
# over 85 ps at SS. With 16 they stay within 20 ps.
export CLOCK_LAYERS = M5 M6
export CLOCK_GATE_FANOUT = 16

include $(FLOW_DIR)/layout.mk

# ECO
# Hold buffers above 8% of the cell area break the specification's target,
# and the link select's stood at 8.5% (clean_4 taken on). Its ECO steps them
# down where each path through them keeps 15 ps of hold, 10 ps over its
# aim, which covers the 3 ps by which sign-off has read hold either side of
# the ECO's view.
export ECO_HOLD_SURPLUS_PS = 15
