FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(FLOW_ROOT)/build/flow
RTL_DIR ?= $(FLOW_ROOT)/rtl

# DFFHQx4 has no scan twin; the platform resets DONT_USE_CELLS, so it is given on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Every run takes four threads and holds its level's lock, so at most two
# runs (one a level) share the machine.
flow_orfs = mkdir -p $(FLOW_BUILD)/$(1) && \
	flock $(FLOW_BUILD)/$(1).lock env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	RTL_DIR=$(RTL_DIR) \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lttpr-synth lttpr-floorplan lttpr-place
.PHONY: lane-check lttpr-check check-floorplan check-floorplan-bad lane-placed-odb lttpr-early-input
.PHONY: lttpr-keepout lttpr-keepout-bad lttpr-keepout-bad-width lttpr-keepout-bad-height

# constraints the flow reads: functional mode with the scan ports, scan_en left free
$(FLOW_BUILD)/lane/lane.sdc: $(FLOW_ROOT)/constraints/lane_func.sdc $(FLOW_ROOT)/constraints/lane_scan.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

$(FLOW_BUILD)/lttpr/lttpr.sdc: $(FLOW_ROOT)/constraints/lttpr_func.sdc $(FLOW_ROOT)/constraints/lttpr_scan.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

# Each stage target reruns its stage from the saved database of the one
# before, and builds that database first only where it is missing.
lane-synth: $(FLOW_BUILD)/lane/lane.sdc
	$(call flow_orfs,lane) do-yosys-canonicalize do-yosys do-1_synth
	@awk '/ cells$$/ { count = $$1 } END { print "lane cells at synthesis: " count }' $(FLOW_BUILD)/lane/reports/asap7/lane/base/synth_stat.txt

$(call flow_results,lane)/1_synth.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-synth

lane-floorplan: | $(call flow_results,lane)/1_synth.odb
	$(call flow_orfs,lane) do-floorplan

$(call flow_results,lane)/2_floorplan.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-floorplan

lane-place: | $(call flow_results,lane)/2_floorplan.odb
	$(call flow_orfs,lane) do-place
	$(call flow_orfs,lane) RUN_SCRIPT=$(FLOW_ROOT)/flow/gate.tcl RUN_LOG_NAME_STEM=3_gate run

$(call flow_results,lane)/3_place.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-place

# The top reads the lane through an abstract of its final database,
# written one corner a session. CI does not route, so it writes the
# abstract from placement with LANE_ABSTRACT_SOURCE=3_place.
LANE_ABSTRACT_SOURCE ?= 6_final

lane-abstract: $(FLOW_BUILD)/lane/lane.sdc | $(call flow_results,lane)/$(LANE_ABSTRACT_SOURCE).odb
	mkdir -p $(FLOW_BUILD)/lane/abstract
	for corner in slow typical fast; do \
	  $(call flow_orfs,lane) CORNERS=$$corner ABSTRACT_DIR=$(FLOW_BUILD)/lane/abstract \
	    ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

$(FLOW_BUILD)/lane/abstract/lane.lef:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-abstract

# The top's database takes the lane's size from the abstract at
# synthesis, so the top is synthesized again after every lane-abstract.
lttpr-synth: $(FLOW_BUILD)/lttpr/lttpr.sdc | $(FLOW_BUILD)/lane/abstract/lane.lef
	$(call flow_orfs,lttpr) do-yosys-canonicalize do-yosys do-1_synth

# built quietly on stdout, since lttpr-early-input prints only a path
$(call flow_results,lttpr)/1_synth.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lttpr-synth >&2

lttpr-floorplan: | $(call flow_results,lttpr)/1_synth.odb
	$(call flow_orfs,lttpr) do-floorplan

lttpr-place: | $(call flow_results,lttpr)/1_synth.odb
	$(call flow_orfs,lttpr) do-floorplan do-place
	$(call flow_orfs,lttpr) RUN_SCRIPT=$(FLOW_ROOT)/flow/gate.tcl RUN_LOG_NAME_STEM=3_gate run

# paths for the early sign-off runs; the top is judged on its netlist
lane-placed-odb:
	@echo $(call flow_results,lane)/3_place.odb

lttpr-early-input: | $(call flow_results,lttpr)/1_synth.odb
	@echo $(call flow_results,lttpr)/1_2_yosys.v

# floorplan and scan check, on each placed level
lane-check lttpr-check: %-check:
	@test -f $(call flow_results,$*)/3_place.odb || { echo "FAIL: $* is not placed" >&2; exit 1; }
	$(call flow_orfs,$*) CHECK_LEVEL=$* CHECK_ODB=$(call flow_results,$*)/3_place.odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# The top's keep-out alone, on its floorplan: a placement blockage and an
# obstruction on every routing layer, each a fifth of the width by a third
# of the height at the south-east corner, and nothing inside. Sign-off
# checks the final databases the same way (scripts/checks.mk).
keepout_check = CHECK_LEVEL=lttpr CHECK_PART=keepout CHECK_ODB=$(1) \
	openroad -no_splash -exit -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(2) 2>&1
keepout_lines = grep -E "^(ok|FAIL|Error|database|check_floorplan)" $(1)

lttpr-keepout:
	mkdir -p $(FLOW_BUILD)/lttpr
	$(call keepout_check,$(call flow_results,lttpr)/2_floorplan.odb,$(FLOW_BUILD)/lttpr/check_keepout.log); \
	  status=$$?; $(call keepout_lines,$(FLOW_BUILD)/lttpr/check_keepout.log); exit $$status

check-floorplan: lane-check lttpr-keepout

# The keep-out with its west edge at 82% of the width, or a quarter of the
# height tall, must fail. Each case places the macros again on the top's
# floorplan, in a home of its own, with a copy of flow/lttpr/macros.tcl
# that differs in that one setting. A wider keep-out is not tried, because
# the deskew macros then overlap the east lanes and the placement stops.
KEEPOUT_BAD := $(FLOW_BUILD)/lttpr_keepout_bad
keepout_bad_width = /set keepout_x / s/0\.8 \*/0.82 */
keepout_bad_height = /set keepout_y / s|/ 3 }|/ 4 }|

lttpr-keepout-bad: lttpr-keepout-bad-width lttpr-keepout-bad-height

lttpr-keepout-bad-width lttpr-keepout-bad-height: lttpr-keepout-bad-%:
	@test -f $(call flow_results,lttpr)/2_1_floorplan.odb || { echo "FAIL: lttpr has no floorplan" >&2; exit 1; }
	rm -rf $(KEEPOUT_BAD)/$*
	mkdir -p $(KEEPOUT_BAD)/$*/results/asap7/lttpr/base
	cp $(call flow_results,lttpr)/2_1_floorplan.odb $(call flow_results,lttpr)/2_1_floorplan.sdc \
	  $(KEEPOUT_BAD)/$*/results/asap7/lttpr/base/
	sed '$(keepout_bad_$*)' $(FLOW_ROOT)/flow/lttpr/macros.tcl > $(KEEPOUT_BAD)/$*/macros.tcl
	! cmp -s $(FLOW_ROOT)/flow/lttpr/macros.tcl $(KEEPOUT_BAD)/$*/macros.tcl
	$(call flow_orfs,lttpr) WORK_HOME=$(KEEPOUT_BAD)/$* MACRO_PLACEMENT_TCL=$(KEEPOUT_BAD)/$*/macros.tcl \
	  do-2_2_floorplan_macro > $(KEEPOUT_BAD)/$*/macros.log 2>&1 || { tail -n 20 $(KEEPOUT_BAD)/$*/macros.log; exit 1; }
	! $(call keepout_check,$(KEEPOUT_BAD)/$*/results/asap7/lttpr/base/2_2_floorplan_macro.odb,$(KEEPOUT_BAD)/$*/check.log)
	$(call keepout_lines,$(KEEPOUT_BAD)/$*/check.log)
	grep -q "^FAIL: no placement blockage of .* at the south-east corner, found [0-9]" $(KEEPOUT_BAD)/$*/check.log
	grep -q "^FAIL: no routing blockage of .* in the keep-out on M1 M2 M3" $(KEEPOUT_BAD)/$*/check.log

# The check must fail on a bad input: the lane checked as if it routed to M7,
# and its chains checked as if they were clocked by reg_clk, and the top's
# keep-out set off its size (above).
check-floorplan-bad: lttpr-keepout-bad
	@test -f $(call flow_results,lane)/3_place.odb || { echo "FAIL: lane is not placed" >&2; exit 1; }
	! ( $(call flow_orfs,lane) CHECK_LEVEL=lane CHECK_ODB=$(call flow_results,lane)/3_place.odb \
	  MAX_ROUTING_LAYER=M7 RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_bad_layer run ) > $(FLOW_BUILD)/lane/check_bad_layer.log 2>&1
	grep "FAIL: lane routes up to M7" $(FLOW_BUILD)/lane/check_bad_layer.log
	! ( $(call flow_orfs,lane) CHECK_LEVEL=lane CHECK_ODB=$(call flow_results,lane)/3_place.odb \
	  SCAN_CHAINS="{reg_clk {0 1 2 3 4 5 6 7}}" RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_bad_clock run ) > $(FLOW_BUILD)/lane/check_bad_clock.log 2>&1
	grep "FAIL: chain 0 mixes clocks" $(FLOW_BUILD)/lane/check_bad_clock.log

# Small pictures for the run records. The lane is drawn from its GDS once
# it is routed, and from the placed database before that.
.PHONY: lane-picture lttpr-picture
lane-picture: PICTURE_SIZE = -rd width=700 -rd height=410
lttpr-picture: PICTURE_SIZE = -rd width=800 -rd height=400
lttpr-picture: PICTURE_ODB = $(call flow_results,lttpr)/3_place.odb
lttpr-picture: PICTURE_DRAW = klayout -b -r $(FLOW_ROOT)/flow/picture.py
lttpr-picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(FLOW_BUILD)/lttpr/picture.txt \
	  openroad -no_splash -exit -threads 1 $(FLOW_ROOT)/flow/picture.tcl
	$(PICTURE_DRAW) -rd boxes=$(FLOW_BUILD)/lttpr/picture.txt \
	  -rd image=$(FLOW_ROOT)/runs/lttpr.png $(PICTURE_SIZE)

lane-picture:
	if [ -f $(call flow_results,lane)/6_final.gds ]; then \
	  klayout -b -r $(FLOW_ROOT)/flow/lane/picture.py -rd gds=$(call flow_results,lane)/6_final.gds \
	    -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    -rd image=$(FLOW_ROOT)/runs/lane.png $(PICTURE_SIZE); \
	else \
	  PICTURE_ODB=$(call flow_results,lane)/3_place.odb PICTURE_BOXES=$(FLOW_BUILD)/lane/picture.txt \
	    openroad -no_splash -exit -threads 1 $(FLOW_ROOT)/flow/picture.tcl && \
	  klayout -b -r $(FLOW_ROOT)/flow/picture.py -rd boxes=$(FLOW_BUILD)/lane/picture.txt \
	    -rd image=$(FLOW_ROOT)/runs/lane.png $(PICTURE_SIZE); \
	fi

# One global route of the placed top, to judge the block buses' crossing
# over the east lanes. It takes about half an hour on four threads.
.PHONY: lttpr-congestion
lttpr-congestion: | $(call flow_results,lttpr)/3_place.odb
	$(call flow_orfs,lttpr) RUN_SCRIPT=$(FLOW_ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion run

# Clock tree, routing and finishing of the lane. Each target reruns its
# stage from the saved database of the one before, with the hooks and
# settings of flow/lane/config.mk:
#   lane-cts    clock tree, macros' and clock gates' own buffers, repair
#   lane-grt    global route on M2 to M5, repair on its parasitics
#   lane-route  detailed route and fill cells
#   lane-final  metal fill, final report with each corner's SPEF, GDS
# The lane is routed by hand, never in CI.
.PHONY: lane-cts lane-grt lane-route lane-final

lane-cts: $(FLOW_BUILD)/lane/lane.sdc | $(call flow_results,lane)/3_place.odb
	$(call flow_orfs,lane) do-cts

$(call flow_results,lane)/4_cts.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-cts

lane-grt: | $(call flow_results,lane)/4_cts.odb
	$(call flow_orfs,lane) do-grt

$(call flow_results,lane)/5_1_grt.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-grt

# detailed routing alone takes eight threads, and its result depends on them
lane-route: | $(call flow_results,lane)/5_1_grt.odb
	$(call flow_orfs,lane) NUM_CORES=8 do-5_2_route
	cp $(call flow_results,lane)/5_2_route.odb $(call flow_results,lane)/5_2_route_drt.odb
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-eco

# Routing, slew and timing repair (flow/lane/eco.tcl) on the router's own
# result, which lane-route keeps as 5_2_route_drt.odb, then fill cells. It is rerun on
# its own after a change to the repair.
# Lane route 11's repair moved the neighbours of its 7 new cells, routed
# 621 nets again and left 703 markers after 8 iterations beside the north
# edge: only new and resized cells move now, and the router gets up to 20.
LANE_ECO_ITERATIONS ?= 20

.PHONY: lane-eco
lane-eco:
	@test -f $(call flow_results,lane)/5_2_route_drt.odb || { echo "FAIL: the lane has no detailed route; run make lane-route" >&2; exit 1; }
	$(call flow_orfs,lane) EXTRACT_ODB=5_2_route_drt.odb EXTRACT_SPEF=5_2_route_drt.spef \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract run
	$(call flow_orfs,lane) NUM_CORES=6 ECO_ROUTE_ITERATIONS=$(LANE_ECO_ITERATIONS) ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 \
	  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/lane/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco run
	$(call flow_orfs,lane) do-5_3_fillcell do-5_route do-5_route.sdc

$(call flow_results,lane)/5_route.odb:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-route

lane-final: | $(call flow_results,lane)/5_route.odb
	$(call flow_orfs,lane) do-finish
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk lane-rename
	$(call flow_orfs,lane) do-gds

# Trees built before the scan enable buffer was named apart from its net
# give a netlist that Verilog readers refuse. The rename is a no-op on
# later databases, and the extraction follows it.
.PHONY: lane-rename
lane-rename:
	$(call flow_orfs,lane) RUN_SCRIPT=$(FLOW_ROOT)/flow/lane/rename.tcl RUN_LOG_NAME_STEM=6_rename run
	python3 $(FLOW_ROOT)/flow/lane/rename_spef.py $(call flow_results,lane)/6_final.spef scan_en_gates scan_en_gates_buffer

# the abstract's source is never routed on demand
$(call flow_results,lane)/6_final.odb:
	@echo "FAIL: the lane has no final database; run make lane-final, or set LANE_ABSTRACT_SOURCE=3_place" >&2
	@exit 1

include $(FLOW_ROOT)/flow/lttpr.mk
include $(FLOW_ROOT)/flow/lane_eco.mk
