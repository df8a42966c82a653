include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# With 24 registers a gate, as in the tile, the gated registers here spread
# over 85 ps at SS. With 16 they stay within 20 ps.
export CLOCK_LAYERS = M5 M6
export CLOCK_GATE_FANOUT = 16

# PIN ACCESS
# Every via onto a cell pin is kept inside the pin's M1. The router knows V1
# only by its 18 nm spacing, and otherwise put vias half off the M1 end stubs
# of the clock gates' CLK pins, diagonal to the cell's own V1 and closer than
# the deck's 23 nm corner rule (V1.S.2).
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1

include $(FLOW_DIR)/layout.mk
