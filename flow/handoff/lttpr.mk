include $(dir $(lastword $(MAKEFILE_LIST)))../lttpr/config.mk

# the typical view links the lane's own typical view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_ABSTRACT)/lane_typical.lib
