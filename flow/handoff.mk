# The released lane is the ECO's, and the released top is the signed-off
# top with that lane's layout in its GDS.
HANDOFF := $(FLOW_ROOT)/build/handoff
LANE_RELEASE_RESULTS ?= $(FLOW_BUILD)/lane_eco/results/asap7/lane/base
LTTPR_RELEASE_RESULTS ?= $(FLOW_BUILD)/lttpr_eco/results/asap7/lttpr/base
HANDOFF_THREADS ?= 2

release_results = $(abspath $(if $(filter lane,$(1)),$(LANE_RELEASE_RESULTS),$(LTTPR_RELEASE_RESULTS)))

# The lane's views are those that the top reads, written by the lane's own
# abstract script. The top's typical view links the lane's typical view.
handoff_config_lane = $(FLOW_ROOT)/flow/lane/config.mk
handoff_config_lttpr = $(FLOW_ROOT)/flow/handoff/lttpr.mk
handoff_views_lane = $(FLOW_ROOT)/flow/abstract.tcl
handoff_views_lttpr = $(FLOW_ROOT)/flow/handoff/views.tcl

# The top's GDS holds the lane's layout as merged when the top was
# finished, which must be the released lane.
handoff_layout_lttpr = klayout -b -r $(FLOW_ROOT)/flow/handoff/lane_layout.py \
	-rd top=$(HANDOFF)/lttpr/lttpr.gds -rd lane=$(HANDOFF)/lane/lane.gds

handoff_orfs = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(handoff_config_$(1)) \
	WORK_HOME=$(HANDOFF)/work/$(1) \
	RTL_DIR=$(RTL_DIR) \
	NUM_CORES=$(HANDOFF_THREADS) \
	ABSTRACT_M5=wires \
	LANE_ABSTRACT=$(HANDOFF)/lane

handoff_inputs = $(addprefix $(call release_results,$(1))/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	$(addprefix $(FLOW_ROOT)/constraints/$(1)_,func.sdc shift.sdc scan.sdc)
handoff_outputs = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef _func.sdc _shift.sdc)

.PHONY: handoff handoff-lane handoff-lttpr pin-tables

handoff: handoff-lane handoff-lttpr

handoff-lttpr: handoff-lane

handoff-lane handoff-lttpr: handoff-%:
	@for file in $(call handoff_inputs,$*); do \
	  test -s $$file || { echo "FAIL: $* has no $$file" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$* $(HANDOFF)/work/$*
	mkdir -p $(HANDOFF)/$*

# layout, netlist and parasitics as the flow wrote them
	cp $(call release_results,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call release_results,$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp $(call release_results,$*)/6_final.spef $(HANDOFF)/$*/$*.spef

# constraints by mode
	cat $(FLOW_ROOT)/constraints/$*_func.sdc $(FLOW_ROOT)/constraints/$*_scan.sdc > $(HANDOFF)/$*/$*_func.sdc
	cat $(FLOW_ROOT)/constraints/$*_shift.sdc $(FLOW_ROOT)/constraints/$*_scan.sdc > $(HANDOFF)/$*/$*_shift.sdc

# abstract and timing views, one corner a session
	for corner in slow typical fast; do \
	  $(call handoff_orfs,$*) CORNERS=$$corner RESULTS_DIR=$(call release_results,$*) \
	    SDC_FILE=$(HANDOFF)/$*/$*_func.sdc ABSTRACT_DIR=$(HANDOFF)/$* ABSTRACT_SOURCE=6_final \
	    RUN_SCRIPT=$(handoff_views_$*) RUN_LOG_NAME_STEM=views_$$corner run > /dev/null || \
	  { echo "FAIL: $* views at $$corner, see $(HANDOFF)/work/$*/logs" >&2; exit 1; }; \
	done

# every view read back and linked
	$(call handoff_orfs,$*) CORNERS=typical VIEWS_DIR=$(HANDOFF)/$* \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff/check.tcl RUN_LOG_NAME_STEM=check run > /dev/null || \
	  { grep -h "FAIL\|Error" $(HANDOFF)/work/$*/logs/asap7/$*/base/check.log >&2; exit 1; }

	@for file in $(call handoff_outputs,$*); do \
	  test -s $$file || { echo "FAIL: $$file was not written" >&2; exit 1; }; \
	  printf "%12d  %s\n" $$(stat -c %s $$file) $${file#$(FLOW_ROOT)/}; \
	done
	$(handoff_layout_$*)

# pin order of each released level, for the integration notes
pin_tables = test -s $(call release_results,$(1))/6_final.odb || { echo "FAIL: $(1) has no final database" >&2; exit 1; }; \
	PIN_ODB=$(call release_results,$(1))/6_final.odb PIN_TABLES=$(FLOW_ROOT)/doc/pins_$(1).rst \
	  openroad -no_splash -no_init -exit -threads 1 $(FLOW_ROOT)/scripts/pin_order.tcl > $(HANDOFF)/pins_$(1).log 2>&1 || \
	  { grep -h "ERROR\|Error" $(HANDOFF)/pins_$(1).log >&2; exit 1; }

pin-tables:
	mkdir -p $(HANDOFF)
	$(call pin_tables,lane)
	$(call pin_tables,lttpr)
