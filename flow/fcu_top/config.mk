export DESIGN_NAME = fcu_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITIONS
# The top is placed on the abstracts of the placed partitions, one Liberty
# view per corner, each written in a session of its own.
TILE_VIEWS = $(PROJECT_DIR)/build/fcu_tile/results/asap7/fcu_tile/base
LINK_SELECT_VIEWS = $(PROJECT_DIR)/build/fcu_link_select/results/asap7/fcu_link_select/base
export SYNTH_BLACKBOXES = fcu_tile fcu_link_select
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/partition_parameters.tcl
export ADDITIONAL_LEFS = $(TILE_VIEWS)/fcu_tile.lef $(LINK_SELECT_VIEWS)/fcu_link_select.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/fcu_tile_slow.lib \
  $(LINK_SELECT_VIEWS)/fcu_link_select_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/fcu_tile_fast.lib \
  $(LINK_SELECT_VIEWS)/fcu_link_select_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/fcu_tile_typical.lib \
  $(LINK_SELECT_VIEWS)/fcu_link_select_typical.lib

# The partitions' RAM wrappers are read with the rest of the RTL, so the
# synthesizer needs the RAM views to know the macros it never builds.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stations.tcl

# REPORTS
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without it.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
