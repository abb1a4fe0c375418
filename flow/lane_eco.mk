# The ECO reads the signed-off lane and the patched sources, and writes
# only into its own folder.
LANE_ECO_SRC ?= $(FLOW_ROOT)/build/eco/src
LANE_ECO_BASE ?= $(call flow_results,lane)/6_final.odb
LANE_ECO_HOME ?= $(FLOW_BUILD)/lane_eco
LANE_ECO_RESULTS := $(LANE_ECO_HOME)/results/asap7/lane/base

lane_eco_orfs = mkdir -p $(LANE_ECO_HOME) && \
	flock $(LANE_ECO_HOME).lock env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/lane/config.mk \
	WORK_HOME=$(LANE_ECO_HOME) \
	RTL_DIR=$(LANE_ECO_SRC)/rtl \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: lane-eco-synth lane-eco-apply lane-eco-abstract lane-eco-check-bad

$(LANE_ECO_HOME)/lane.sdc: $(FLOW_ROOT)/constraints/lane_func.sdc $(FLOW_ROOT)/constraints/lane_scan.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

lane-eco-synth: $(LANE_ECO_HOME)/lane.sdc
	@test -f $(LANE_ECO_SRC)/rtl/lane.sv || { echo "FAIL: no patched sources in $(LANE_ECO_SRC)" >&2; exit 1; }
	$(call lane_eco_orfs) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_ECO_RESULTS)/1_synth.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-eco-synth

# The signed-off parasitics and constraints lie beside the database.
LANE_ECO_WORK := $(LANE_ECO_HOME)/objects/asap7/lane/base/eco
LANE_ECO_REPORTS := $(LANE_ECO_HOME)/reports/asap7/lane/base
LANE_ECO_LOGS := $(LANE_ECO_HOME)/logs/asap7/lane/base
LANE_ECO_SDC = $(basename $(LANE_ECO_BASE)).sdc
LANE_ECO_SPARE_DISTANCE ?= 10
LANE_ECO_CELL_PADDING ?= 2
LANE_ECO_ROUTE_ITERATIONS ?= 12
# ps of hold past the channel budget on the changed counter outputs, in the
# repair only (flow/lane_eco/output_hold.sdc)
LANE_ECO_OUTPUT_HOLD_MARGIN ?= 40

# The top routes over the lanes on M5 where the frozen lane has no M5
# shapes. With M5 free, the ECO's routing of 123 nets gave 83 shorts
# against the top's wires (sign-off of the ECO top, run 7).
LANE_ECO_TOP ?= $(call flow_results,lttpr)/6_final.odb

# outline, pins, macros, supply grid and scan chains of a database
lane_eco_keep = $(call lane_eco_orfs) ECO_KEEP_ODB=$(1) ECO_KEEP_FILE=$(LANE_ECO_WORK)/keep_$(2).txt \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_eco/keep.tcl RUN_LOG_NAME_STEM=6_eco_keep_$(2) run

lane_eco_route = $(call lane_eco_orfs) ECO_BASE_SDC=$(LANE_ECO_SDC) ECO_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS) \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_eco/route.tcl

lane-eco-apply: $(LANE_ECO_HOME)/lane.sdc | $(LANE_ECO_RESULTS)/1_synth.odb
	@for file in $(LANE_ECO_BASE) $(basename $(LANE_ECO_BASE)).spef $(LANE_ECO_SDC); do \
	  test -f $$file || { echo "FAIL: $$file is missing" >&2; exit 1; }; done
	rm -rf $(LANE_ECO_WORK) $(LANE_ECO_RESULTS)/5_* $(LANE_ECO_RESULTS)/6_*
	mkdir -p $(LANE_ECO_WORK) $(LANE_ECO_REPORTS)

	# the top's M5 wires over the lanes, which the ECO's routing keeps clear of
	@test -f $(LANE_ECO_TOP) || { echo "FAIL: $(LANE_ECO_TOP) is missing; run make lttpr-final" >&2; exit 1; }
	openroad -python -exit $(FLOW_ROOT)/flow/lttpr/lane_wires.py $(LANE_ECO_TOP) M5 $(LANE_ECO_WORK)/top_wires.txt

	# changed registers and their new cones
	$(call lane_eco_orfs) ECO_DUMP_ODB=$(LANE_ECO_BASE) ECO_DUMP_FILE=$(LANE_ECO_WORK)/base.txt \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_eco/netlist.tcl RUN_LOG_NAME_STEM=5_eco_base_netlist run
	$(call lane_eco_orfs) ECO_DUMP_ODB=$(LANE_ECO_RESULTS)/1_synth.odb ECO_DUMP_FILE=$(LANE_ECO_WORK)/new.txt \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_eco/netlist.tcl RUN_LOG_NAME_STEM=5_eco_new_netlist run
	python3 $(FLOW_ROOT)/flow/lane_eco/compare.py $(LANE_ECO_WORK)/base.txt $(LANE_ECO_WORK)/new.txt \
	  --plan $(LANE_ECO_WORK)/plan.txt --report $(LANE_ECO_REPORTS)/eco_compare.txt \
	  --work $(LANE_ECO_WORK)/proof --inserted 'scan_out*'

	# edit, place, repair and route globally
	$(call lane_eco_orfs) ECO_BASE_ODB=$(LANE_ECO_BASE) ECO_BASE_SDC=$(LANE_ECO_SDC) \
	  ECO_BASE_SPEF=$(basename $(LANE_ECO_BASE)).spef ECO_PLAN=$(LANE_ECO_WORK)/plan.txt \
	  ECO_SPARE_DISTANCE=$(LANE_ECO_SPARE_DISTANCE) ECO_CELL_PADDING=$(LANE_ECO_CELL_PADDING) \
	  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	  ECO_OUTPUT_HOLD_SDC=$(FLOW_ROOT)/flow/lane_eco/output_hold.sdc ECO_OUTPUT_HOLD_MARGIN=$(LANE_ECO_OUTPUT_HOLD_MARGIN) \
	  ECO_OUTPUT_HOLD_PORTS='eb_adjust_count*' \
	  ECO_TOP_WIRES=$(LANE_ECO_WORK)/top_wires.txt \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_eco/apply.tcl RUN_LOG_NAME_STEM=5_eco run

	# detailed route, once more after DRT-1231, and fill
	$(call lane_eco_route) RUN_LOG_NAME_STEM=5_eco_route run || { \
	  grep -q DRT-1231 $(LANE_ECO_LOGS)/5_eco_route.log && \
	  $(call lane_eco_route) ECO_FAILED_LOG=$(LANE_ECO_LOGS)/5_eco_route.log RUN_LOG_NAME_STEM=5_eco_route_again run; }

	# final report, extraction and GDS
	$(call lane_eco_orfs) do-finish
	$(call lane_eco_orfs) do-gds

	$(call lane_eco_keep,$(LANE_ECO_BASE),base)
	$(call lane_eco_keep,$(LANE_ECO_RESULTS)/6_final.odb,final)
	python3 $(FLOW_ROOT)/flow/lane_eco/keep.py $(LANE_ECO_WORK)/keep_base.txt $(LANE_ECO_WORK)/keep_final.txt \
	  $(LANE_ECO_WORK)/plan.txt > $(LANE_ECO_REPORTS)/eco_keep.txt || { cat $(LANE_ECO_REPORTS)/eco_keep.txt; exit 1; }
	@cat $(LANE_ECO_REPORTS)/eco_keep.txt
	@grep -v "^  " $(LANE_ECO_REPORTS)/eco_apply.txt
	@cat $(LANE_ECO_REPORTS)/6_final_figures.txt

# The check above must fail on a database whose macro moved by one unit.
lane-eco-check-bad:
	@test -f $(LANE_ECO_WORK)/keep_base.txt || { echo "FAIL: run make lane-eco-apply first" >&2; exit 1; }
	$(call lane_eco_keep,$(LANE_ECO_BASE),bad) ECO_KEEP_DAMAGE=1
	! python3 $(FLOW_ROOT)/flow/lane_eco/keep.py $(LANE_ECO_WORK)/keep_base.txt $(LANE_ECO_WORK)/keep_bad.txt \
	  $(LANE_ECO_WORK)/plan.txt

# views for the top, one corner a session
lane-eco-abstract: $(LANE_ECO_HOME)/lane.sdc
	@test -f $(LANE_ECO_RESULTS)/6_final.odb || { echo "FAIL: no ECO database; run make lane-eco-apply" >&2; exit 1; }
	mkdir -p $(LANE_ECO_HOME)/abstract
	for corner in slow typical fast; do \
	  $(call lane_eco_orfs) CORNERS=$$corner ABSTRACT_DIR=$(LANE_ECO_HOME)/abstract ABSTRACT_SOURCE=6_final ABSTRACT_M5=wires \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
