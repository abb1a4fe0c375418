FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(FLOW_ROOT)/rtl
LANE_ABSTRACT = $(FLOW_ROOT)/build/flow/lane/abstract

export DESIGN_NAME = lttpr
export DESIGN_NICKNAME = lttpr
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(WORK_HOME)/lttpr.sdc

include $(FLOW_ROOT)/flow/common.mk

# Synthesis leaves the lanes as black boxes; later stages read their
# placed abstract, one view a corner.
export SYNTH_BLACKBOXES = lane
export ADDITIONAL_LEFS += $(LANE_ABSTRACT)/lane.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_ABSTRACT)/lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_ABSTRACT)/lane_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/lttpr/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lttpr/macros.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/lttpr/pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan: the lanes' chains pass through on bits 31 to 0
export SCAN_CHAINS = {core_clk {32 33 34 35 36 37 38 39 40 41 42}} {reg_clk {43}}

# resets bounded by set_max_delay alone, each into a synchronizer
export ASYNC_INPUTS = core_rst_n reg_rst_n

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lttpr/pins.tcl
export PLACE_DENSITY = 0.60
