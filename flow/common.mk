export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(FLOW_ROOT)/flow/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export ABC_AREA = 0

# macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners after synthesis; the macro has one view, read at each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl

# placement; the chain limit is the specification's and only a trial run may raise it
export SCAN_CHAIN_LIMIT = 300
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export HOLD_SLACK_MARGIN = 10
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/repair.tcl
