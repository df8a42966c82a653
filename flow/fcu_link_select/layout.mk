include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# With 24 registers a gate, as in the tile, the gated registers here spread
# over 85 ps at SS. With 16 they stay within 20 ps.
export CLOCK_LAYERS = M5 M6
export CLOCK_GATE_FANOUT = 16

include $(FLOW_DIR)/layout.mk
