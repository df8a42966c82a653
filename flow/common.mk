export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export LEVEL_DIR := $(FLOW_DIR)/$(DESIGN_NAME)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# CORNERS
# The macros' Liberty is typical only, so it stands in at both corners and
# every path that ends on a macro pin is an estimate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export HOLD_SLACK_MARGIN = 20

# The typical corner serves only the partitions' views, which sign-off reads
# at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# FLOORPLAN
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.txt
export SCAN_CHAIN_LENGTH = 300
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
