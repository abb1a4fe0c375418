FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(FLOW_ROOT)/rtl

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(WORK_HOME)/lane.sdc

include $(FLOW_ROOT)/flow/common.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/lane/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lane/macros.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/lane/pdn.tcl
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan
export SCAN_CHAINS = {core_clk {0 1 2 3 4 5 6 7}}

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lane/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/lane/spares.tcl
export PLACE_DENSITY = 0.62

# Repair keeps a fifth of the slew and a tenth of the capacitance limits in
# hand. Routed, the transmit gearbox's select nets came 22 to 33 pins over
# the slew limit that repair had met on estimated wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# pins one track apart, so that the outgoing block bus fits the east band
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Clock tree. The flow's repair is skipped, because the hook repairs only
# after the macros' clock pins have buffers of their own and the
# constraints have been read again against the built tree. SDC_FILE is
# unset by then.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/lane/cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/lane/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC = $(WORK_HOME)/lane.sdc

# global route, with the repair in the hook
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/lane/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/lane/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing stops after eight iterations. Beyond them the markers
# at the top edge's transmit bus pins fell by a few an hour. The kit has
# no antenna rules, so the repair after routing is skipped.
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/lane/final_report.tcl
